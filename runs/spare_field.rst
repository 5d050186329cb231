Spare cell field
================

Release 2.1 puts a field of spare cells into the layout, so that late
functional changes can be made in metal only. The field was judged at the
clock tree stage against release 2.0, whose tree had 1,821 ``clk`` and 105
``aclk`` buffers and drew 6.90 mW in the clock tree and gates on the workload
(37.35 mW in all, against the goal of 38.0 mW). This record gives each layout
trial with its cause, its fix and the figures before and after. Power comes
from ``signoff run signoff/rfe.toml --only slack,clocks,electrical,power`` on
each final layout, split by ``scripts/power_units.py``.

Channel mouths
--------------

The first insertion (layout-trial-13a) put an open-area cluster at
(1254, 718) um, in front of the west mouth of the upper line-bank channel,
and a channel cluster 80 um inside it. The global route stopped the flow::

   Global route: 27 gcell edges over capacity
   Error: route.tcl, 35 global route overflows on 27 gcell edges

The edges over capacity lay at x 1,339 to 1,375 um, y 705 to 727 um, where
the capture and write data of banks 0 and 1 leave the channel. Fix (commit
7c28d35): no cluster may stand within 120 um of a channel's mouth, across the
channel and its halos, and the channel clusters start 120 um inside the
channel. The field then has 53 open-area clusters and 6 channel clusters,
three along each channel, and the global route ended with 5 gcell edges over
the reserve, within the flow's limit of 10 (layout-trial-13).

Spare clock gates on the tree
-----------------------------

In layout-trial-13 the 53 spare gates were sinks of the tree builder like the
functional gates. The tree had 1,770 and 125 buffers, fewer than release 2.0,
but it was deeper (clock latency 2.085 ns against 1.811 ns), and the clock
power rose by 1.18 mW, well over the 0.16 mW that the gates' own clock pins
take::

   figures: power_mw=38.418 period_ns=6.944 setup_slack_ns=0.1635 hold_slack_ns=0.068965
   clock tree and gates            8.08 mW

The gates spread over the whole core, and the tree builder balanced each one
as a sink of its own. Fix (commit 6f80d9e): the spare gates are taken off
their clock nets before the tree is built and joined after it to the nearest
net of their clock's tree that drives fewer than eight loads. A first version
took the nearest leaf net alone (layout-trial-14) and joined two gates, 165
and 357 um away, to the leaf that clocks the back correction SRAM, a
``buf_1``. Its slew rose to 0.33 ns, the SRAM clock came 0.2 ns late, and
its capture flip-flops missed setup in the flow's report (-0.02 ns). The
kept version takes no net that drives a macro, and takes a net higher up the
tree where that lies more than 50 um nearer than any leaf with room
(layout-trial-15). Nine of the 53 gates then sit on such nets, and the
farthest joins a net 341 um away (16 and 371 um in layout-trial-16), since
most of the tree's leaves are behind functional gates, which a spare may not
share.

Pixel input registers and the field together
--------------------------------------------

Layout-trial-16 adds the designed input placement (run record: pixel input
registers) to the field. The placement changed, and with it the tree builder's
result.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure
     - release 2.0 (signoff-14)
     - trial-13, gates as sinks
     - trial-14, leaves only
     - trial-15, tree nets
     - trial-16, with inputs
   * - clock buffers, ``clk`` / ``aclk``
     - 1,821 / 105
     - 1,770 / 125
     - 1,792 / 95
     - 1,792 / 95
     - 1,764 / 99
   * - clock tree and gates (mW)
     - 6.90
     - 8.08
     - 7.66
     - 7.67
     - 7.21
   * - of which spare gates (mW)
     -
     - 0.11
     - 0.11
     - 0.11
     - 0.11
   * - workload power (mW)
     - 37.35
     - 38.42
     - 37.95
     - 38.23
     - 37.64
   * - setup, slow (ns)
     - +0.206
     - +0.163
     - +0.011
     - +0.006
     - +0.246
   * - hold, fast (ns)
     - +0.088
     - +0.069
     - +0.079
     - +0.079
     - +0.087

Trials 14 and 15 have the same tree, and their power differs in the other
cells (4.11 and 4.34 mW), which the timing repairs after the tree changed.
Their worst setup lay at the back correction capture (trial 14) and at the
back pixel inputs (trial 15). Trial 16 meets the power goal with 0.36 mW to
spare, and its inputs have +0.309 ns of setup and +0.107 ns of hold, a figure
of 0.576 ns against release 2.0's 0.5165 ns. The joined gates and their wires
take about 0.3 mW: 0.11 mW in the gates' clock pins and 5.3 to 6.4 mm of
clock wire. The rest of the difference to release 2.0 comes from the tree
builder's answer to a changed placement, which moved by 1.4 mW in release 2.0
as well.

Clock gate enable
-----------------

The other sign-off checks on layout-trial-16 passed but one::

   FAIL  constrained  17 of 19 items passed, 181 s
           fail endpoints/func: 71 endpoints are unconstrained: u_axi_registers.access_data[22]$_DFFE_PP_/SCD, ...
           fail endpoints/shift: 71 endpoints are unconstrained: ...

Every missing endpoint was the scan input of a flip-flop that follows a spare
flip-flop on its chain. The timer took the output of a spare gate whose
enable is tied low as constant in both modes, although its test enable is
high in shift::

   spare_open00_slgcp_0/CLK X clocks=clk
   spare_open00_slgcp_0/GCLK 0 clocks=
   spare_open00_slgcp_0/SCE 1 clocks=
   spare_open00_slgcp_0/GATE 0 clocks=

The library gives the gated clock as ``CLK * int_GATE`` with the enable latch
in a state table, and the timer's constant propagation follows the enable pin
alone. Fix (commit a8aa237): the gate's enable comes from the cluster's first
spare flip-flop, whose ``D`` pin is tied low, so the gate closes at the first
edge that it passes and stays closed, and the timer sees no constant. The
field loses one tie cell a cluster (996 cells).

Layout-trial-17 then passed the constrained check but failed two others::

   fail setup/shift/slow_1p08V_125C: -2.4063 ns (at least 0), scan_en to spare_open47_sdfrbp_1/SCE
   fail port_skew/shift/slow_1p08V_125C/clk: 1.2938 ns (at most 1.2), spare_open47_sdfrbp_0/CLK at 0.4559, mean 1.75

``spare_open47``'s gate had joined the output of the root's first inverter,
a net with room for a load but of the inverted sense, so its flip-flops were
clocked on the falling edge, 1.3 ns ahead of the mean. Fix (commit 365ab22):
a spare gate joins a leaf of its clock's tree only, a net that drives
registers or gates of the clock's own sense and no SRAM. The gates then sit
up to 526 um from their leaves (8.6 mm of clock wire for the 53), which the
clock slew at typical, 136 ps against the limit of 150 ps, and the power
still allow (layout-trial-18).

Layout-trial-18 passed slack, clocks, electrical, power and constrained, but
the project's fanout check failed on the routed layout::

   FAIL: 1 flip-flop outputs drive more than 24 loads
   OVER 25 {u_front_resampler.column[0]$_DFFE_PP1P_/Q}

The flip-flop had 17 loads after placement and 25 after the tree stage. The
setup repair there had rebuilt the cones of logic behind it, 21 of its loads
being rebuilt cells, and the final netlist held 4,204 such cells (release
2.0: 6,486). Before that repair the tree stage already met setup (+0.231 ns),
and the repair worked on the pixel-path stage bounds. Fix (commits 08cf92f and
6f921ca): the layout tool's setup repair rebuilds no cones. Layout-trial-19
has no rebuilt cell, 24 loads on a flip-flop at most, and 0.3 mW less in the
other cells.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - release 2.0 (signoff-14)
     - trial-17
     - trial-18
     - trial-19
   * - clock buffers, ``clk`` / ``aclk``
     - 1,821 / 105
     - 1,784 / 99
     - 1,784 / 99
     - 1,784 / 99
   * - clock tree and gates (mW)
     - 6.90
     - 7.34
     - 7.36
     - 7.38
   * - other cells (mW)
     - 4.26
     - 3.99
     - 4.02
     - 3.72
   * - workload power (mW)
     - 37.35
     - 37.59
     - 37.61
     - 37.33
   * - setup, slow (ns)
     - +0.206
     - -2.406 (shift)
     - +0.289
     - +0.284
   * - hold, fast (ns)
     - +0.088
     - +0.078
     - +0.086
     - +0.082
   * - pixel inputs, setup + 2.5 x hold (ns)
     - 0.5165
     - not read
     - 0.579
     - 0.552
   * - loads on one flip-flop
     - 24
     - not read
     - 25
     - 24

Field figures
-------------

``make spare-report`` on the ECO database of layout-trial-19, the release
layout::

   farthest row point 149.2 um from spare_channel03, at (1415.16, 750.33) um in ROW_192; 373 rows, 101158 points every 5.0 um
   clusters: 53 open-area and 6 channel in the list, 53 and 6 in the layout
   estimate: about 800 cells in about 47 open-area clusters of 16 and the channel clusters; layout: 996 cells (+24%)
   Spare field: PASS

The field has 996 cells against the plan's estimate of about 800, since
each open-area cluster needs four tie cells for its 26 tied pins at eight a
tie cell, not two, and the grid gives 53 open-area clusters, not 47. Its
cells take 16,970 um2. Three clusters (``spare_open21``, ``spare_open27``
and ``spare_open46``) are on ``aclk``. ``make spare-report-fault`` removes one
spare cell and resizes another in a copy of the database, and the report
fails on both::

   Spare field: FAIL spare_open01_xor2_0 is missing
   Spare field: FAIL spare_channel01_buf_0 is sg13g2_buf_8, listed as sg13g2_buf_4 (resized)

Not checked
-----------

The tree builder's sensitivity to placement stays: a small change of
placement can move the clock power by several tenths of a milliwatt either
way, and the release layout meets the goal by 0.67 mW. The joined spare
gates are not balanced with the registers, and their leaf wires (8.6 mm in
all, up to 526 um each) raise the clock slew at typical to 138 ps, against
the limit of 150 ps. A spare flip-flop brought into use sees its gate's leaf
arrival plus the gate's delay, which the trial change timed at 144 MHz in both
modes (run record: trial change in spare cells), but a change elsewhere in
the field must time its own.
