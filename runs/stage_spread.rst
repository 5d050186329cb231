Pixel-path stage spread
=======================

The specification keeps the worst register-to-register delays of the
pixel-path stages within 2 ns of each other. The third whole sign-off run
read a spread of 1.961 ns and the fourth 1.717 ns, on the same pixel-path
RTL, so placement alone moved it by a quarter of a nanosecond. The spread
needed a margin that survives such variation, 1.6 ns or less.

Cause
-----

In the routed design of the fourth run the longest stage was the front
correction's first multiply stage (4.155 ns) and the shortest the front input
unit's line counter (2.438 ns). The paths at placement showed where the time
went:

* Correction, subtract stage (3.784 ns placed): about 1.25 ns went into the
  decode of ``pixel_count[1:0]`` that selects the lane of the correction word,
  and its buffering, before the subtraction began::

     pixel_count[0]/Q 0.404 -> inv -> nand2b -> inv (8 loads) 0.959 -> buffer 1.248
     -> a22oi 1.663 -> nand2 2.156 -> ... level[10] 3.784

* Correction and resampler, first multiply stage: each gain or operand
  register drove 10 to 12 partial products, and about 1.0 ns (correction) or
  0.8 ns (resampler) went into buffers ahead of the first product gate.
* Front stitcher, subtract stage (4.031 ns placed): about 1.5 ns of wire and
  buffers from the resampler's output register, 650 um away.
* Line delay, lane stage: wire across the row of capture flip-flops under the
  line banks.

Synthesis bounds each stage to 3.5 ns, but it cannot see the wires, and the
layout flow timed the stages only against the 8.333 ns clock, so nothing held
a stage near its planned delay once it met the period. The front and back
copies of the same logic differed by up to 0.5 ns for that reason.

Fix
---

Two changes, in commits 6767845 (RTL) and 4db36f0 (flow):

* The correction unit holds the lane one-hot in registers a cycle ahead, with
  a copy for the offset, and copies all ten gain bits, so that each gain
  register drives six loads. The resampler loads the window entry of each tap
  (6 - k - s) once per line with the taps, which takes the shift adder off the
  select stage. The latency stays at 18 cycles, and every output bit is
  unchanged (the bench compares each pixel with the model).
* The layout flow adds the synthesis stage bounds while the placer weighs
  nets and while setup is repaired after the clock tree and after global
  routing, and takes them off again before each stage is reported and saved.
  Sign-off times these paths at the clock period alone. The input unit's
  registers are bounded too, since only paths that start at a register are.

The RTL change alone did not hold on the routed layout. A trial build of
commit 6767845 (``make final``, 4 threads) placed at a spread of 1.512 ns but
routed at 2.024 ns, with the line delay's lane stage at 4.577 ns. With the
bounds in the flow, a trial build of commit 4db36f0 routed at 0.656 ns with 0
routing violations, and the functional setup slack fell from +1.101 to
+0.303 ns, the worst path now in an overlap correlator's sum.

Routed stage delays in ns, slow corner, extracted wires (``make stage-report``
on the ECO database). The fourth run's second multiply stage of the
correction counted only ``partial``, because the pattern named a register that
does not exist; later runs count the rounding registers of that stage too.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - fourth whole run (34797b9)
     - RTL change alone (6767845)
     - RTL and flow bounds (4db36f0)
     - signoff-6 (af5fd00)
   * - front input
     - 2.438
     - 2.793
     - 2.326
     - 2.336
   * - front correction, subtract
     - 3.831
     - 3.241
     - 2.526
     - 2.665
   * - front correction, multiply 1
     - 4.155
     - 3.198
     - 2.808
     - 2.755
   * - front correction, multiply 2
     - 2.998
     - 2.889
     - 2.644
     - 2.756
   * - front correction, round
     - 2.574
     - 2.796
     - 2.601
     - 2.662
   * - front resampler, select
     - 3.994
     - 4.389
     - 2.962
     - 2.886
   * - front resampler, multiply 1
     - 3.861
     - 3.647
     - 2.877
     - 2.822
   * - front resampler, multiply 2
     - 2.963
     - 2.965
     - 2.732
     - 2.727
   * - front resampler, sum and round
     - 3.708
     - 3.454
     - 2.851
     - 2.775
   * - front stitcher, subtract
     - 3.567
     - 3.010
     - 2.529
     - 2.573
   * - front stitcher, compress
     - 2.919
     - 3.121
     - 2.766
     - 2.679
   * - front stitcher, output
     - 2.483
     - 2.581
     - 2.503
     - 2.457
   * - back input
     - 2.471
     - 2.553
     - 2.448
     - 2.330
   * - back correction, subtract
     - 3.239
     - 3.163
     - 2.618
     - 2.642
   * - back correction, multiply 1
     - 3.672
     - 3.139
     - 2.842
     - 2.720
   * - back correction, multiply 2
     - 2.884
     - 2.832
     - 2.758
     - 2.637
   * - back correction, round
     - 2.643
     - 2.832
     - 2.438
     - 2.682
   * - back resampler, select
     - 3.615
     - 4.128
     - 2.822
     - 2.867
   * - back resampler, multiply 1
     - 3.725
     - 3.943
     - 2.823
     - 2.832
   * - back resampler, multiply 2
     - 2.962
     - 2.808
     - 2.685
     - 2.676
   * - back resampler, sum and round
     - 3.329
     - 3.567
     - 2.794
     - 2.871
   * - back line delay, lane
     - 3.759
     - 4.577
     - 2.982
     - 2.694
   * - back line delay, subtract
     - 3.184
     - 3.017
     - 2.566
     - 2.652
   * - back line delay, compress
     - 3.161
     - 3.182
     - 2.697
     - 2.749
   * - back line delay, add
     - 2.733
     - 2.782
     - 2.535
     - 2.220
   * - back stitcher, subtract
     - 3.081
     - 2.667
     - 2.705
     - 2.701
   * - back stitcher, compress
     - 2.874
     - 3.062
     - 2.722
     - 2.693
   * - back stitcher, output
     - 2.482
     - 2.603
     - 2.683
     - 2.522
   * - spread
     - 1.717
     - 2.024
     - 0.656
     - 0.666

Synthesis grew from 34,008 to 34,453 cells with the RTL change and to 34,498
with the input unit bounded. A copy of the resampler's operand registers for
the low and high tap rows was also tried at placement and dropped, because the
two copies were placed apart and the select stage rose to 4.43 ns. The
trial builds are not sign-off runs. The recorded whole run signoff-6 on the
layout of commit af5fd00, which also holds the two RTL fixes of 5d0d518,
routed at a spread of 0.666 ns (longest 2.886 ns, front resampler select;
shortest 2.220 ns, back line delay add) with setup slack +0.242 ns, and the
release run signoff-7 rebuilt the same layout.
