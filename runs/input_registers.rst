Pixel input registers
=====================

The west pixel inputs (``in_front_*``, ``in_back_*``) arrive 5.4 ns after the
mean clock arrival at the latest and 0.0 ns at the earliest, which leaves a
window of 1.544 ns at the input flip-flop. Setup at the slow corner (with
250 ps of uncertainty) and hold at the fast corner (with 50 ps) share it. A
placement is kept only if the inputs' setup slack plus 2.5 times their hold
slack does not fall below release 2.0's, and hold at the fast corner should
keep the flow's 0.10 ns margin with the rest given to setup.

Cause
-----

In release 2.0 the placer chose the place of every input flip-flop, and the
repairs chose the rest. Each input got a ``sg13g2_buf_1`` at its pin, and
the hold repair then made 24 of them into delay cells and gave the other
four a chain of three ``sg13g2_buf_1``. The flip-flops lay 109 to 422 um
from their pins (pin centre to flip-flop centre on the sign-off layout), and
the farthest ones, whose delay cells drove up to 39 fF, set the worst setup
slack of the block. The slack of release 2.0 in the sign-off (signoff-15)::

   slow  inputs setup +0.2065 ns (in_front_data[2], 399 um, sg13g2_dlygate4sd2_1 driving 30 fF)
   fast  inputs hold  +0.1240 ns (in_front_data[8], 369 um, three sg13g2_buf_1)

so the figure to keep is 0.2065 + 2.5 x 0.1240 = 0.5165 ns. At the clock tree
stage of the flow it is 0.177 + 2.5 x 0.105 = 0.4395 ns.

The wire to the flip-flop adds almost no delay of its own (under 5 ps at
400 um). It acts as the load of the input buffer, whose delay grows by
1.9 ns/pF at the fast corner and 4.6 ns/pF at the slow one, 2.6 times as much
once the derates are counted. A long wire also slows the edge at the
flip-flop, which lengthens its setup time at the slow corner. With a
``sg13g2_buf_1`` 640 um from the flip-flop (input-trial-8) the edge took
0.55 ns and the flip-flop's setup time was 0.49 ns, against 0.35 ns behind
a sharp edge. Against 300 um (input-trial-4) the inputs lost 0.35 ns of
setup for 0.03 ns of hold. Distance alone therefore cannot give
the hold margin at an acceptable cost.

Fix
---

``flow/input_registers.tcl`` runs in the floorplan stage, after the pins are
placed and the capture fences drawn. For each pixel input it finds the one
flip-flop behind the pin and inserts one buffer on the pin's net. Pins closer
together than 36 um share two inclusive regions: one at the core edge for
the buffers and one at the set distance from the pins for the flip-flops, as
tall as the pins' rows and enough rows besides for the flip-flops at half
density. The buffer and its two nets are marked untouchable, so that port
buffering leaves these 28 inputs alone (75 input buffers instead of 103) and
no repair adds to the path. Without that mark the hold repair on the global
routes added a second buffer to 23 of the 28 inputs (input-trial-3).

The settings stand in their own block of ``flow/settings.tcl``: one
``sg13g2_dlygate4sd2_1`` at each pin and the flip-flop 150 um away. The delay
cell gives the hold that the wire cannot, and the short wire keeps the edge at
the flip-flop within 0.1 ns. Front and back inputs have the same buffer, wire
and clock depth, so they share the distance. The floorplan check now counts
the capture fences by name, and the floorplan stage's stamp includes the new
script. The layout stages also take their thread count from make's
``THREADS``, which the stage stamps already recorded.

Results
-------

Every trial was built with ``make final THREADS=4`` (or ``make cts``) from
the release 2.0 build, which rebuilds from the floorplan on. The same build
of the release sources with 4 threads (input-base-1) gave the release's clock
tree stage exactly, with 1,821 and 105 clock buffers. A second build of
input-trial-10 gave the same final DEF and SPEF to the bit. Sign-off figures come
from ``signoff run signoff/rfe.toml --only slack`` on each final layout
(slack-input-1 to slack-input-5).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 2.0
     - input-trial-4
     - input-trial-9
     - input-trial-10
   * - buffer, distance
     - placer's choice
     - ``buf_1``, 300 um
     - ``dlygate4sd1_1``, 300 um
     - ``dlygate4sd2_1``, 150 um
   * - inputs setup, slow, sign-off
     - +0.2065 ns
     - +0.4625 ns
     - +0.3216 ns
     - +0.3256 ns
   * - inputs hold, fast, sign-off
     - +0.1240 ns
     - +0.0549 ns
     - +0.0971 ns
     - +0.1044 ns
   * - setup + 2.5 x hold, sign-off
     - 0.5165 ns
     - 0.5998 ns
     - 0.5644 ns
     - 0.5866 ns
   * - inputs setup / hold, clock tree stage
     - +0.177 / +0.105 ns
     - +0.363 / +0.088 ns
     - +0.236 / +0.125 ns
     - +0.296 / +0.113 ns
   * - inputs setup / hold, ECO stage
     - +0.253 / +0.120 ns
     - +0.454 / +0.102 ns
     - +0.378 / +0.096 ns
     - +0.317 / +0.119 ns
   * - block worst setup / hold, sign-off
     - +0.2065 / +0.0879 ns
     - +0.3319 / +0.0549 ns
     - +0.2958 / +0.0916 ns
     - +0.3208 / +0.0904 ns
   * - clock buffers, clk / aclk
     - 1,821 / 105
     - 1,839 / 83
     - 1,892 / 93
     - 1,826 / 89
   * - farthest input flip-flop
     - 422 um
     - 323 um
     - not measured
     - 180 um
   * - cells from pin to flip-flop
     - 1 or 3
     - 1
     - 1
     - 1

Input-trial-10 is kept. It holds the margin at the fast corner, every input
has exactly one cell between pin and flip-flop, and the figure rises from
0.5165 to 0.5866 ns. The inputs are no longer the block's worst setup path,
and the block's worst setup slack rises from +0.2065 to +0.3208 ns. From its
sign-off (slack-input-5)::

   PASS  slack        42 of 42 items passed, 82 s
   figures: period_ns=6.944 setup_slack_ns=0.32085 hold_slack_ns=0.090433
   slow  inputs setup +0.3256 ns (in_front_start, 166 um), block u_back_correction.capture[40]
   fast  inputs hold  +0.1044 ns (in_front_data[10], 148 um)

and from its clock tree stage::

   ports cts scene slow pixel_inputs setup_wns 0.296 hold_wns 0.387
   ports cts scene fast pixel_inputs setup_wns 0.886 hold_wns 0.113
   ports cts pixel_inputs 28 registers from the mean slow -0.016 to +0.026 fast +0.003 to +0.019 ns

The input flip-flops lie 143 to 180 um from their pins. Their setup slack
spans +0.326 to +0.401 ns and their hold slack +0.104 to +0.133 ns, front and
back alike (front worst +0.326 / +0.104 ns, back +0.340 / +0.112 ns).

Other trials
------------

With a plain ``sg13g2_buf_1`` and no mark on the path, the hold repair made
chains: input-trial-1 (250 um) had a second buffer on 23 inputs after the
clock tree, and input-trial-3 (300 um, 27 single buffers after the tree) had
23 chains after routing, at +0.2662 / +0.1149 ns in the sign-off
(slack-input-1). With the path marked, the clock tree stage gave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - trial, distance
     - inputs setup / hold
     - registers from the mean, fast
     - clock buffers, clk / aclk
   * - input-trial-4, 300 um
     - +0.363 / +0.088 ns
     - +0.006 to +0.011 ns
     - 1,839 / 83
   * - input-trial-6, 330 um
     - +0.316 / +0.093 ns
     - +0.000 to +0.011 ns
     - 1,788 / 106
   * - input-trial-7, 360 um
     - +0.192 / +0.137 ns
     - -0.047 to -0.031 ns
     - 1,790 / 89
   * - input-trial-5, 390 um
     - +0.210 / +0.128 ns
     - -0.031 to -0.012 ns
     - 1,923 / 98
   * - input-trial-8, 640 um
     - -0.053 / +0.218 ns
     - -0.022 to +0.016 ns
     - 1,789 / 97

The clock tree moves the input registers by up to 0.05 ns from trial to
trial, which is worth some 300 um of wire at the fast corner, so the distance
cannot tune hold finer than that. Input-trial-8 routed at +0.1163 /
+0.0847 ns in the sign-off (slack-input-3), a figure of 0.3281 ns, and was
dropped. Input-trial-4 keeps the best figure but only +0.055 ns of hold in
the sign-off, against +0.102 ns in the flow's own report after the ECO.
The difference was not traced.

Unchecked
---------

* Power was not measured. The clock trees of input-trial-10 have 1,915
  buffers against the release's 1,926, but the release meets the goal by
  only 0.65 mW, and the power check must be run on the kept layout.
* Only the slack check of the sign-off was run. Equivalence of the new
  netlist, the clock, electrical, placement and routing checks, DRC and LVS
  were not run. The floorplan check (``make check-floorplan``) passes on the
  kept layout with the fences counted by name.
* The clock arrival of the input registers is left to the tree builder, and
  it spread them from 0.047 ns before to 0.019 ns after the mean in these
  trials. The hold margin of the kept layout (+0.004 ns over 0.10 ns) depends
  on it.
* The flow's port report and the sign-off differ by up to 0.05 ns of hold on
  paths whose delay is mostly wire load (input-trial-4), so the flow's
  figures after the ECO were not used to choose.
