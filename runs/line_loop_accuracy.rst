Line-loop accuracy at fractional delays
=======================================

The specification said that a correct line delay gives a symmetric
silhouette correlation and an estimate of 0. That holds for delays of whole
lines only. At a fractional delay (w not 0) the delayed back line is a blend
of two stored lines, and the count of its pixels below ``THRESHOLD`` is not
the blend of the two lines' counts wherever an outline moves by more than
the width of its edge between the two lines. The correlation is then not
symmetric at the correct delay, and the line servo settles off the truth.
The block computes the specified arithmetic exactly in every window measured
below, so the documents were changed and the design was not.

Probe
-----

The bench's ``line_bias`` run draws a belt of about 3,300 with elliptic dark
products of levels drawn from 300 to 1,500, 20 to 80 pixels half wide, one
every two lines on average and clear of the overlap, with a linear edge of a
given width across the line. Both strip-B delays (22 and -40) and the line
delay start at the truth, with ``WINDOW`` 64, ``THRESHOLD`` 1800,
``SILHOUETTE_MIN_PEAK`` 100 and the default ``GAIN``. After each window the
bench compares the live delays, the estimates and ``STATUS`` with the
reference model, as in every run, and prints ``LINE_ESTIMATE`` and
``LIVE_LINE_DELAY`` as read from the block. ``make line-bias-probe`` runs 15
cases over the seeds 201 to 206 in the simulator and prints each case's
figures. It is a measurement: it fails only where a run fails, and it is not
one of the sign-off's bench runs.

Run line-bias-1 was made on commit ba8676b with the probe added (2 min 18 s,
two runs at a time). All 90 runs ended with BENCH PASS, so the block's
estimate equalled the model's in all 1,296 windows, and no estimate was
rejected::

   short-225: lead 2.2500 lines, line delay 144, strip-B delays 22 -40, products 3.0 to 15.0 lines long, levels 300 to 1500, edges 1.0 pixels, 0.50 a line, servos off
     48 estimates, 0 rejected, mean +8.75, +3 to +14 (1/64 line)
     seed 201: 14 6 8 4 6 6 8 10
   ...
   LINE BIAS PROBE DONE

Estimate at the correct delay
-----------------------------

Delays held (``CONTROL`` 0), eight windows a seed, 48 windows a case. The
columns give the mean over all windows, its standard deviation, the range of
the six seeds' means and the range of single windows, in 1/64 line.

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 10 16 16

   * - lead, delay
     - products
     - mean
     - s.d.
     - seed means
     - windows
   * - 2.25, 144 (w = 16)
     - 3 to 15 lines, edge 1 pixel
     - +8.75
     - 2.6
     - +7.8 to +9.6
     - +3 to +14
   * - 2.25, 144
     - 12 to 60 lines, edge 1 pixel
     - +8.54
     - 3.2
     - +7.3 to +10.1
     - +2 to +16
   * - 2.25, 144
     - 3 to 15 lines, edge 24 pixels
     - +3.60
     - 1.8
     - +3.1 to +4.3
     - 0 to +7
   * - 2.25, 144
     - 12 to 60 lines, edge 24 pixels
     - +1.00
     - 1.4
     - +0.6 to +1.5
     - -1 to +4
   * - 2.25, 144
     - 3 to 15 lines, edge 1 pixel, all at 300
     - +12.71
     - 1.6
     - +12.1 to +13.4
     - +10 to +16
   * - 2.25, 144
     - 3 to 15 lines, edge 1 pixel, all at 1,500
     - -14.73
     - 3.5
     - -17.1 to -13.5
     - -29 to -9
   * - 1.75, 112 (w = 48)
     - 3 to 15 lines, edge 1 pixel
     - -9.04
     - 2.7
     - -10.1 to -7.9
     - -14 to -3
   * - 1.75, 112
     - 12 to 60 lines, edge 1 pixel
     - -8.73
     - 2.8
     - -10.1 to -6.3
     - -15 to -2
   * - 1.75, 112
     - 3 to 15 lines, edge 24 pixels
     - -4.15
     - 1.9
     - -5.3 to -3.5
     - -9 to 0
   * - 1.75, 112
     - 12 to 60 lines, edge 24 pixels
     - -1.04
     - 1.2
     - -1.6 to -0.1
     - -4 to +1
   * - 2.0, 128 (w = 0)
     - 3 to 15 lines, edge 1 pixel
     - 0
     - 0
     - 0
     - 0 in every window

With an edge one pixel wide, a pixel between the outlines of the two blended
lines is dark in one of them and bright in the other. At w = 16 the blend is below 1,800
where the line of weight 48/64 is dark and the product is at 1,300 or below,
and never where only the line of weight 16/64 is dark. The count then follows
the nearer line, which reads as a delay of 2.0 lines and gives +12.7 for
product at 300. Product at 1,500 is counted only where both lines are dark,
which reads as a delay longer than the truth and gives -14.7. The height of
the product makes no difference at this edge width. An edge 24 pixels wide
turns the blend of two nearby outlines into the blend of their positions, so
product whose outline moves less than the edge from line to line, as in the
middle of tall product, adds no bias. The ends of short product still move
by more than the edge.

Line servo on
-------------

``CONTROL`` 7 from the truth, 32 windows a seed. The offset is the live
line delay (``LIVE_LINE_DELAY`` [11:4]) less the truth over windows 17 to 32,
in 1/64 line.

.. list-table::
   :header-rows: 1
   :widths: 20 28 14 20 18

   * - lead, delay
     - products
     - mean offset
     - seed means
     - windows
   * - 2.25, 144
     - 3 to 15 lines, edge 1 pixel
     - +8.26
     - +7.3 to +9.8
     - +6 to +11
   * - 1.75, 112
     - 3 to 15 lines, edge 1 pixel
     - -7.95
     - -8.8 to -6.9
     - -10 to -5
   * - 2.25, 144
     - 12 to 60 lines, edge 24 pixels
     - +1.33
     - +0.9 to +1.8
     - 0 to +3
   * - 2.0, 128
     - 3 to 15 lines, edge 1 pixel
     - 0
     - 0
     - 0 in every window

The servo settles where the biased estimate averages 0, about as far from the
truth as the bias at the truth. Over windows 17 to 32 both strip-B delays
stayed at 21 to 22 and -40 to -39 against 22 and -40 in all four cases.

Checks of the probe
-------------------

The probe adds a scene task and its case entry to the bench, and dark
products to the scene generator, which draws them only when asked. The
eleven bench runs of the sign-off gave the same logs with and without the
addition, apart from file paths (run bench-line-bias-1), and Verilator lints
the bench with the same warnings as before. A Verilator build of the bench
gave the same estimates and delays as the simulator in every window of
``short-225`` seed 201 and ``servo-short-175`` seed 203 (run
line-bias-vl-1). ``make line-bias-probe-fault`` runs one case on a copy of
the bench whose model counts pixels against ``THRESHOLD`` + 64. The probe
then fails, as it should (run line-bias-fault-1)::

   ERROR: build/rfe/line_bias_fault/tb/rfe_tb.sv:114: read 0x0058 LINE_ESTIMATE: 0x80000006, expected 0x8000000c (cycle 379935)
   Line bias probe failed with the model's estimate off the block's, as it should

Not covered
-----------

Only one product density (one product every two lines), one threshold, the
default gain shift of 2 and windows of 64 lines were run, on the RTL alone.
The bias at other fractional delays was not measured. The estimate at 2.0
lines with product entering the view is the sign-off's ``silhouette`` run and
was not repeated here. Whether the ``endlag`` misses of the line-loop seeds
come from this bias was not examined.
