Spare clocks and input hold
===========================

Release 3.0 clocks the 53 open-area spare clock gates through branches of
their own and advances the clock of the pixel input registers, so that the
spare field no longer slows the clock tree and every pixel input keeps
+0.12 ns of hold at the fast corner and +0.20 ns of setup at the slow
corner. This record gives the layout trials on the release 3.0 RTL (commit
0b62c15) that led to the flow's clock tree step, with their cause, fix and
figures.

Every trial was built with ``make final THREADS=4`` from the same placement,
and its sign-off figures come from ``signoff run signoff/rfe.toml --only
slack,clocks,electrical,power`` on its final layout. The tree builder's own
result is the same in every trial (1,737 ``clk`` and 83 ``aclk`` buffers),
because the spare gates stay off the clock while it runs. Power is split by
``scripts/power_units.py``, whose share of the clock tree and gates counts
the tree builder's buffers and the clock gates. The branch buffers of the
spare gates and the leaf buffers of the port registers are given apart. The
input slacks of the sign-off are taken from its sessions, one corner each,
as the worst of the 28 inputs.

Release 2.2
-----------

Release 2.1, whose layout release 2.2 keeps, takes the spare gates off the
clock while the tree is built and then joins each to the nearest leaf of its
clock with room for a load. Most leaves are behind functional gates, so the
gates reach their leaves over up to 524 um, and several gates share a leaf::

   Spare field: spare_open35_slgcp_0 on leaf net clknet_leaf_12_clk, 526.3 um away
   slew/func/typ_1p20V_25C: 137.62 ps (at most 150), u_back_correction.idle_phase[0]$_DFF_PP0_/CLK

The worst slew is at a functional register on such a leaf. The same flow on
the release 3.0 RTL (layout-base) joins 7 gates to ``clknet_leaf_6_clk``,
whose slew at the slow corner rises to 0.18 ns, and 4 to
``clknet_leaf_117_clk`` (0.26 ns), and its global route stops with 40 gcell
edges over the reserve at the mouth of the upper line-bank channel.

The input registers were left to the tree builder, which clocked them 0.010
to 0.030 ns before the mean at the fast corner. Their hold at the fast
corner was +0.105 ns in the sign-off, while the ECO stage's own report gave
+0.139 ns.

Spare gate branches
-------------------

Layout-trial-20 (tree stage only) gives each spare gate a buffer beside it,
fed from the nearest tree net of its clock, of the clock's sense, with room
for a load, in hops of at most 150 um with a buffer at the end of each.
Only nets whose arrival put the spare flip-flops within 0.15 ns before and
0.30 ns after the mean were taken. That window ruled out most nets near the
gates: the branches took 8,135 um of new wire, up to 434 um in three hops
for one gate, and the flip-flops came 0.23 ns before to 0.35 ns after the
mean, because the assumed 0.40 ns from the tap to the flip-flops was
0.32 ns.

Layout-trial-21 takes the net with the least new wire whose arrival a delay
beside the gate can bring into the window, and then gives the buffer beside
the gate the cell, ``buf_1`` or one of three delay cells, that brings the
flip-flops nearest the mean. From the tree stage of layout-trial-30::

   Spare field: spare_open01_slgcp_0 from clknet_leaf_13_clk, new wire 23.6 um, hops 1, sg13g2_dlygate4sd1_1 beside the gate, flip-flops at -0.041 ns from the mean
   Spare field: spare_open03_slgcp_0 from clknet_leaf_7_clk, new wire 339.7 um, hops 3, sg13g2_buf_1 beside the gate, flip-flops at +0.213 ns from the mean
   Spare field: 53 gates on branches, 5721 um of new wire, farthest 355.0 um, flip-flops -0.118 to +0.335 ns from the mean

In layout-trial-21 the worst clock slew at typical fell to 80 ps and the
clock tree and gates to 6.85 mW, with 0.25 mW more in the 66 branch cells
and their wires. The spare field report failed on the clusters whose branch
ends in a delay cell, because the clock trace of the placement scripts
passed buffers and inverters only. Fix: that trace also passes delay cells,
as the report's own trace already did.

Port register leaves and the branches
-------------------------------------

Layout-trial-21 missed the input hold target (+0.098 ns). Its input
registers came 0.030 ns before to 0.005 ns after the mean at the fast
corner, because the tree offered no arrival between two of its levels to the
front inputs. The next trials:

* Layout-trial-22 built the spare branches before the port register leaves
  and allowed three stages to a leaf. The branches took the room on the nets
  above the output registers, whose leaf ``clknet_leaf_122_clk`` then came
  0.22 ns after its target, and the global route after repair ended with 18
  edges over the reserve, which stopped the stage.
* Layout-trial-23 and -24 built the leaves first and kept the branches off
  the nets that feed them, and trial-24 let a leaf share another leaf's lead
  buffer. The inputs came 0.034 to 0.057 ns before the mean at the tree
  stage, but the global route stopped at 27 and 35 edges over the reserve.
* Layout-trial-24b is trial-24 routed with a limit of 40 edges. The detailed
  router finished without a violation and the inputs met both targets
  (+0.222 ns setup, +0.1225 ns hold), their registers 0.021 to 0.051 ns
  before the mean. A clean build of the same sources with 8 threads gave the
  same final DEF.
* Layout-trial-25 chose the first lead cell too and aimed at 0.04 ns. Its
  registers came 0.019 to 0.045 ns before the mean, and hold missed
  (+0.118 ns).

The spread came from two sources. Each new leaf loaded the tree nets above
it and delayed the leaves fitted before it by up to 0.025 ns at the fast
corner, and spare branches on those nets delayed them again. A second sizing
of each leaf after the branches could not undo 0.02 to 0.03 ns
(layout-trial-26, +0.100 ns of hold). Fix: the spare branches keep off
every net on the path to a port register leaf (layout-trial-27: +0.246 ns
setup, +0.121 ns hold), and every leaf is fitted a second time, source net,
stage count, leaf size and first lead cell, once all leaves are in place,
with the lead buffers of the group's other leaves among its sources
(layout-trial-30). Layout-trial-28 (a preference for shared leads) and -29
(the second fit without shared leads, which left one front leaf 0.026 ns
late for want of room) were not signed off. From layout-trial-30::

   Clock tree: 4 input_register registers of clknet_leaf_61_clk from input_register_clock_3_lead_net_1_0 through 1 buffers (sg13g2_buf_16), at 0.960 ns against 0.960 fast
   Clock tree: 8 input_register registers of clknet_leaf_62_clk from clknet_leaf_20_clk through 1 buffers (sg13g2_buf_4), at 0.955 ns against 0.960 fast
   ports cts pixel_inputs 28 registers from the mean slow -0.117 to -0.047 fast -0.051 to -0.023 ns

The routed layout reads the input registers 0.002 to 0.014 ns earlier
against the mean than the tree stage does, so the step aims at 0.03 ns
before the mean at the fast corner. In layout-trial-30 the sign-off has them
0.025 to 0.056 ns before it, and the inputs keep +0.213 ns of setup
(``in_back_data[8]``) and +0.130 ns of hold (``in_front_valid``).

Port budgets in the ECO stage
-----------------------------

The ECO stage read its constraints before any wire was timed, so the
register that stands for the mean clock arrival was picked on cell delays
alone. In layout-trial-21 the stage reported +0.184 ns of input setup and
+0.139 ns of hold, against +0.265 ns and +0.098 ns in the sign-off. The
stage now reads the constraints again on the extracted wires, and the
parasitics after them. In layout-trial-30 it reports +0.218 ns and
+0.138 ns, against +0.213 ns and +0.130 ns in the sign-off. Both port
reports add a line a port group with setup at the slow and hold at the fast
corner::

   ports eco pixel_inputs setup +0.218 ns slow, hold +0.138 ns fast

Channel mouth
-------------

With the release 3.0 RTL the west mouth of the upper line-bank channel is at
its routing reserve. The placed layout has 36 gcell edges over the reserve
there (29 in release 2.1), and after the tree stage the trials had 7 to 40,
each one to three tracks over, and all with free tracks::

   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.

A region adjustment cannot give the mouth more of Metal3, because it only
takes capacity away (73 edges over with 0.15 taken at the mouth). The
routing stage therefore stops beyond 60 edges instead of 10. Every layout
from layout-trial-24b on routed in detail without a violation, in the
routing stage and after the ECO.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - release 2.2
     - trial-21
     - trial-24b
     - trial-25
     - trial-27
     - trial-30
   * - clock buffers, ``clk`` / ``aclk``
     - 1,784 / 99
     - 1,737 / 83
     - 1,737 / 83
     - 1,737 / 83
     - 1,737 / 83
     - 1,737 / 83
   * - spare branch cells
     - none
     - 66
     - 66
     - 66
     - 72
     - 71
   * - clock tree and gates (mW)
     - 7.38
     - 6.85
     - 6.85
     - 6.84
     - 6.86
     - 6.84
   * - spare branches (mW)
     - none
     - 0.25
     - 0.26
     - 0.26
     - 0.26
     - 0.26
   * - port register leaves (mW)
     - 0.08
     - 0.18
     - 0.17
     - 0.17
     - 0.21
     - 0.20
   * - workload power (mW)
     - 37.37
     - 37.27
     - 37.29
     - 37.33
     - 37.39
     - 37.36
   * - worst clock slew, typical
     - 137.6 ps
     - 80.0 ps
     - 79.6 ps
     - 80.8 ps
     - 78.6 ps
     - 81.1 ps
   * - longest spare gate clock net
     - 524 um
     - 12 um
     - 12 um
     - 12 um
     - 12 um
     - 12 um
   * - longest branch hop
     - none
     - 154 um
     - 154 um
     - 154 um
     - 142 um
     - 137 um
   * - inputs setup / hold, tree stage (ns)
     - +0.262 / +0.130
     - +0.208 / +0.117
     - +0.168 / +0.131
     - +0.169 / +0.126
     - +0.187 / +0.123
     - +0.164 / +0.143
   * - inputs setup / hold, ECO stage (ns)
     - +0.273 / +0.139
     - +0.184 / +0.139
     - +0.246 / +0.129
     - +0.267 / +0.124
     - +0.278 / +0.129
     - +0.218 / +0.138
   * - inputs setup / hold, sign-off (ns)
     - +0.290 / +0.105
     - +0.265 / +0.098
     - +0.222 / +0.123
     - +0.229 / +0.118
     - +0.246 / +0.121
     - +0.213 / +0.130
   * - setup / hold WNS, sign-off (ns)
     - +0.284 / +0.082
     - +0.152 / +0.078
     - +0.222 / +0.084
     - +0.220 / +0.083
     - +0.204 / +0.081
     - +0.212 / +0.079

A clean ``make final`` of the final sources with the default 8 threads
gives layout-trial-30's final DEF to the byte. The longest hops of trials 21
to 25 are over 150 um because legalization
moved buffers that were planned 150 um apart, so the hops are now planned at
140 um. The sign-off's own clock power, which counts every cell of the
clock network, is 7.33 mW in layout-trial-30 against 7.47 mW for the layout
of release 2.2. Its worst setup is a read of line bank 3
(``u_line_delay.capture[211]``, +0.212 ns), the inputs following at
+0.213 ns. Its spare flip-flops come 0.12 ns before to 0.34 ns after the
mean at the slow corner in the tree stage, and at most 0.26 ns after it in
the sign-off in shift (``spare_open16``, limit 1.2 ns). ``make
spare-report``, ``make fanout-report`` (24 loads at most) and ``make
stage-report`` (spread 0.678 ns) pass on it, and the farthest row point
lies 149.2 um from a cluster.

Channel mouth
-------------

Layout-trial-31 tested the cause of the overflow at the west mouth of the
upper line-bank channel. A soft placement blockage 60 um deep in front of
the mouth, the height of the channel and its halos, kept logic away from it,
and global routing then ended 9 gcell edges over the reserve, 4 after repair
(layout-trial-30: 31 and 39). Inputs, slack and slew held (inputs +0.215 ns
setup and +0.148 ns hold, setup +0.215 ns, clock slew 79 ps), but the tree
builder, on the moved placement, drew 7.23 mW in the clock tree and gates
against 6.84 mW, 7.70 mW by the sign-off's count against 7.33, and the block
37.65 mW. That misses the clock power target of 7.38 mW, so layout-trial-30
is kept, with the stage's limit at 60 edges, and the blockage is not part of
the flow. The overflow stays open: its cause is the upper banks' capture and
write data crossing the mouth, and a fix must also hold the tree's power.

Pin places
----------

Release 3.0 must keep release 2.2's pins. The pin placer weighs the netlist,
and in layout-trial-30 it had moved 140 of the 189 signal pins by a few
microns (``in_back_data[0]`` from y = 525.00 to 508.94 um) against release
2.2's LEF. The pins are now held at release 2.2's places from a table
(``flow/pin_places.tcl``, generated by ``scripts/pin_places.py`` from
release 2.2's final DEF).

Layout-trial-31b held them at the floorplan. The whole placement moved, and
the tree builder made 2,019 ``clk`` buffers against 1,737: the clock tree and
gates drew 8.76 mW, the block 39.22 mW, over the goal of 38.0 mW. Its global
route ended 2 gcell edges over. A first try of the input leaves on it had
one leaf 0.064 ns late, because another leaf had taken a lead net on that
leaf's chain; with no shared leads and up to four passes the tree stage met
the input target, but then one spare gate found no net in its window. Those
two changes to the tree step were not kept.

Layout-trial-32 moves the pins after global placement, so that the placement
is the one that the rules' pins led to, and keeps the tree step of
layout-trial-30. On that placement no tree net with room brought
``spare_open47``'s flip-flops into the arrival window, and the gate now takes
the net that comes nearest it (0.029 ns outside). Figures of
layout-trial-32, with the sign-off's slack, clocks, electrical and power
checks (so-pins2):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - layout-trial-30
     - layout-trial-32
   * - signal pins at release 2.2's places
     - 49 of 189
     - 189 of 189
   * - clock buffers ``clk`` / ``aclk`` (tree builder)
     - 1,737 / 83
     - 1,729 / 83
   * - clock tree and gates, power report (mW)
     - 6.84
     - 6.72
   * - clock power, sign-off (mW)
     - 7.33
     - 7.31
   * - workload power (mW)
     - 37.36
     - 37.47
   * - worst clock slew, typical
     - 81.1 ps
     - 84.7 ps
   * - longest spare gate clock net, cell origin to cell origin
     - 10.1 um
     - 10.1 um
   * - spare branches' new wire
     - 5,721 um
     - 7,635 um
   * - spare flip-flops from the mean, tree stage
     - -0.118 to +0.335 ns
     - -0.146 to +0.443 ns
   * - inputs setup / hold, tree stage (ns)
     - +0.164 / +0.143
     - +0.210 / +0.142
   * - inputs setup / hold, ECO stage (ns)
     - +0.218 / +0.138
     - +0.252 / +0.173
   * - inputs setup / hold, sign-off (ns)
     - +0.213 / +0.130
     - +0.228 / +0.159
   * - setup / hold WNS, sign-off (ns)
     - +0.212 / +0.079
     - +0.228 / +0.072
   * - global route, gcell edges over (after repair)
     - 31 (39)
     - 36 (39)

The spare field report, the fanout report (21 loads at most) and the stage
report (spread 0.639 ns) pass on layout-trial-32, and the floorplan check
finds every signal pin at its place. Layout-trial-32 is the flow of the
release.

Not checked
-----------

* The trials ran only slack, clocks, electrical and power of the sign-off;
  the whole sign-off of the release flow is in the release record.
* The input margins are thin: 0.010 ns of hold and 0.013 ns of setup over
  the targets. The tree stage places the input registers within about
  0.01 ns of its aim, and the routed layout moves them by a further 0.002 to
  0.014 ns, which the aim allows for on average only.
* The channel mouth stays at its reserve. A layout that routes clean at 40
  edges over it may not at 60, and a change of the placement can move the
  count by 30 edges.
* The spare flip-flops behind a delay cell see its delay at every corner,
  which a change that uses them must time.
