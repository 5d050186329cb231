Thunderbird-RFE integration notes
=================================

The block is delivered as one hard macro, ``rfe_top``, which measures
2,153.76 x 1,455.30 um with its core of 2,113.44 x 1,409.94 um inside a margin
for the power ring. The outline is fixed. This document gives what you must
provide around the macro at chip level, working from the hand-off views alone.
Ports and registers are in the interface document.

Release 3.0 is a new base for the chip's next full mask set: every mask
layer is new, while the outline, the pins and their places, the clocks, the
port budgets, the memories and the power goal are release 2.2's (see Release
3.0 below). Figures of release 3.0 name their run. The tables of clock
arrivals, port times and scan chains below come from release 2.1's runs,
sign-off run signoff-16 (commit c9ca177) and the hand-off views run views-2,
measured in the open timer, OpenSTA, and are kept as that release's until
they are measured again; the release 3.0 section gives the figures that
changed.

Views
-----

``make views`` writes every view into ``build/rfe/views`` once the layout
flow has run, and ``make views-check`` compares them with the routed design.
Each view is a plain text file of its format, apart from the GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - file
     - corner and mode
     - content
   * - ``rfe.gds``
     - none
     - layout with filler cells and the SRAM layouts, without density fill
   * - ``rfe.lef``
     - none
     - abstract with pins, antenna data and obstructions
   * - ``rfe.v``
     - none
     - routed netlist, filler cells included
   * - ``rfe.spef``
     - the kit's nominal extraction rules
     - parasitics of every routed net
   * - ``rfe_slow_1p08V_125C.lib``
     - slow, 1.08 V, 125 C (SRAM slow, 1.08 V, 125 C), functional
     - timing model
   * - ``rfe_fast_1p32V_m40C.lib``
     - fast, 1.32 V, -40 C (SRAM fast, 1.32 V, -55 C), functional
     - timing model
   * - ``rfe_func.sdc``
     - functional
     - the block's constraints as the timer reads them
   * - ``rfe_shift.sdc``
     - scan shift
     - the same for scan shift at 25 MHz
   * - ``rfe_stages.rpt``
     - slow, functional
     - pixel-path stage delays on the extracted wires
   * - ``rfe_fanout.rpt``
     - none
     - the flip-flop outputs with the most loads
   * - ``rfe_clocks.rpt``
     - slow and fast, functional
     - clock insertion delays and the skew allowed between the clock pins
   * - ``rfe_spares.rpt``
     - none
     - the spare cells, each cluster with its place, clock and cells

The kit has no fast SRAM model at -40 C, so the fast model combines the cells
at -40 C with the SRAMs at -55 C. The SDC files hold no sourced file and no
file path, and each port budget refers to the clock pin of one named register
near the mean clock arrival at both corners. The timing models describe
functional mode only (``scan_en`` and ``test_mode`` low).

Clocks
------

Drive ``clk`` at 144 MHz (6.944 ns) and ``aclk`` at 72 MHz (13.888 ns),
divided by two from the same source, so that every rising edge of ``aclk``
coincides with a rising edge of ``clk`` at the block's pins. For the 120 MHz
grade, drive ``clk`` at 120 MHz (8.333 ns) and ``aclk`` at 60 MHz (16.667 ns),
divided by two from one source in the same way. The layout and the views are
the same for both grades, and the constraints of the two grades differ only in
their periods. Release 2.1 was not timed with the 120 MHz constraints. Timed
with them, the layout of release 2.0 had a worst setup slack at the slow
corner of +1.596 ns against +0.206 ns at 144 MHz, and the same hold (run
timing-120-2). Both clock pins are at the centre of the north edge. The block
times the paths between the two clocks as ordinary paths of one core period
and has no synchronizer on them. These paths lie inside the timing models, so
your timing of the chip cannot see them. You must therefore deliver the two
rising edges to the ``clk`` and ``aclk`` pins within 100 ps of each other at
every corner.

The clock report of the views (``rfe_clocks.rpt``) gives at each corner how
far ``aclk`` may reach its pin after and before ``clk``, from the worst slack
of the paths between the two clocks, and ``make views`` stops when either
figure is below 100 ps at either corner. A late ``aclk`` first breaks hold
from ``clk`` to ``aclk`` and an early ``aclk`` hold from ``aclk`` to
``clk``. Hold does not depend on the period, so the limits below apply to
both grades. An early ``aclk`` at the fast corner binds, 40 ps beyond the
100 ps.

.. list-table:: Skew limits of release 3.0 (hand-off views run views-5)
   :header-rows: 1
   :widths: 40 30 30

   * - skew at the pins
     - slow corner
     - fast corner
   * - ``aclk`` later than ``clk``, at most
     - 474 ps
     - 174 ps
   * - ``aclk`` earlier than ``clk``, at most
     - 402 ps
     - 140 ps

The insertion delays of the two trees, from the pin to the flip-flops' clock
pins, are below. They were measured in the hand-off views run of release 2.1
on the view netlist and SPEF, as the mean of the early and late arrival of
each pin. The flip-flop rows include the 112 spare flip-flops. The SRAMs
are clocked ahead of the flip-flops on purpose, to cover their hold time. The
pixel output registers are clocked early too, for the reason given under
Ports.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock pins
     - corner
     - least (ns)
     - mean (ns)
     - most (ns)
   * - ``clk``, 8,930 flip-flops
     - slow
     - 1.326
     - 1.629
     - 2.038
   * - ``aclk``, 355 flip-flops
     - slow
     - 1.705
     - 1.736
     - 1.999
   * - ``clk``, 6 SRAMs
     - slow
     - 0.796
     - 0.831
     - 0.853
   * - ``clk``, 8,930 flip-flops
     - fast
     - 0.588
     - 0.722
     - 0.883
   * - ``aclk``, 355 flip-flops
     - fast
     - 0.740
     - 0.757
     - 0.864
   * - ``clk``, 6 SRAMs
     - fast
     - 0.352
     - 0.374
     - 0.388

Sign-off run signoff-16 measured mean arrivals of 1.737 ns on ``clk`` and
1.792 ns on ``aclk`` at the slow corner with its own extraction at maximum RC.
The timing models give the insertion delay of each tree on its clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that your clock tree
can be balanced against the block's registers.

Of the 9,285 flip-flops, 8,458 sit behind 148 clock gates
(``sg13g2_slgcp_1``). Of these gates, 95 stop every register group that holds
its value for most cycles, and the other 53 are spare cells, each held closed
over the two spare flip-flops of its cluster. The clock report lists each gate
with its registers, the buffers below it, its clock arrival and the delay of
its branch. The gates change nothing that you see at the pins. The pixel
ports' registers, the line timer and the reset synchronizers run on the free
clock, the AXI read data and access registers sit behind gates, and the timing
models and the insertion delays above include the gated branches. In scan test
every gate is open, so shift clocks every flip-flop. Each of the 95 functional
gates is also open while its domain's reset is asserted, so keep ``clk`` and
``aclk`` running during a reset: registers without a reset behind the gates
take their starting values then. The free-running part of the tree and the
ungated registers switch on every cycle, so stop ``clk`` and ``aclk`` at chip
level if an idle block must draw less.

Ports
-----

Every input apart from ``in_*`` drives one buffer, and every output is driven
from a flip-flop through a buffer. Each ``in_*`` pin drives one delay cell
(``sg13g2_dlygate4sd2_1``) at the pin, and its register is placed 150 um away.
The path is sized for a hold slack of about 0.10 ns at these registers at the
fast corner, and the rest of the cycle goes to setup. The block was timed with
an ``sg13g2_buf_2`` driving each input and 20 fF on each output, within these
budgets outside the block, which count from the mean clock arrival at the
block's registers. The budgets are the same in ns for both grades, and the
block was signed off with them at the periods of 144 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 9 10 25 36

   * - ports
     - edge
     - clock
     - period at 144 MHz, 120 MHz
     - budget outside the block
   * - ``in_*``
     - west
     - ``clk``
     - 6.944 ns, 8.333 ns
     - input delay 5.4 ns
   * - ``out_*``
     - east
     - ``clk``
     - 6.944 ns, 8.333 ns
     - output delay 3.7 ns
   * - ``s_axi_*``, ``irq``
     - north
     - ``aclk``
     - 13.888 ns, 16.667 ns
     - 7.5 ns each way
   * - ``rst_n``, ``aresetn``
     - north
     - none
     - none
     - 5 ns from the pin to the reset synchronizers
   * - ``scan_*``, ``test_mode``
     - south
     - both
     - 40 ns in shift
     - 20 ns each way

At the pins, with the clock edge at the clock pin, an ideal driver and 20 fF,
the timing models give the times below (worst port of each group, hand-off
views run of release 2.1). The times do not depend on the period, so the
models serve both grades. ``make views-check`` found each within 5.9 ps of
the same time on the routed netlist, port by port, because the models are
timed as OpenSTA times the netlist, with the inputs of each gate switching
one at a time. A negative setup time means that data may arrive after the
clock edge at the pin, because the tree delays the capturing clock.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - time at the pins (ns)
     - slow corner
     - fast corner
   * - ``in_*`` setup
     - -0.598
     - -0.298
   * - ``in_*`` hold
     - 0.970
     - 0.448
   * - ``s_axi_*`` inputs, setup
     - 1.241
     - 0.465
   * - ``s_axi_*`` inputs, hold
     - 1.137
     - 0.515
   * - ``out_*`` clock to output, most
     - 3.920
     - 1.624
   * - ``out_*`` clock to output, least
     - 2.119
     - 0.921
   * - ``s_axi_*`` outputs and ``irq``, most
     - 3.419
     - 1.443
   * - ``s_axi_*`` outputs and ``irq``, least
     - 2.374
     - 1.013

The 28 registers that drive ``out_*`` are clocked ahead of the mean arrival
on purpose, from leaf buffers of their own after the tree, so that the
outputs leave the block earlier within their budget. In the layout of the
hand-off views run of release 2.1, after its last repair, their clock
arrived 0.181 to 0.205 ns before the mean at the slow corner and 0.077 to
0.087 ns before it at the fast corner, while the 28 registers behind
``in_*`` were within 0.049 ns of the mean at either corner. The
clock-to-output times above include this, so you need no allowance of your
own for it.

The hold times at the inputs follow from the tree's insertion delay. Your
clock tree must bring the launching registers' clock close enough to the
block's insertion delay to meet them. The models' clock-to-output arcs are
written without the block's 5% derates, which your timing applies to them as
to any cell (``set_timing_derate -cell_delay``). Their setup and hold arcs
already contain the derates. ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``
reach no register and have no arcs.

Resets
------

``rst_n`` and ``aresetn`` are active-low inputs, each sampled by two
flip-flops of its own clock domain, so a running clock is needed for a reset
to act. Either may fall at any time, for any length of time. The AXI domain
enters reset at the second rising edge of ``aclk`` after ``aresetn`` falls,
and leaves it at the second rising edge after the pin rises. The core enters
reset at the second rising edge of ``clk`` after ``rst_n`` falls and leaves it
at the fifth after the pin rises, and stays in reset for four ``clk`` cycles at
least, however short the pulse. Each of these comes one edge sooner or
later where the pin changes close to an edge. A pulse that no edge samples low resets nothing. The AXI domain's view
of the core reset asserts with the core reset and is released on the second
``aclk`` edge after it, so a core reset alone never sets a ``STATUS`` bit.
Releases 2.1 and 2.2 needed ``rst_n`` low for at least four ``clk`` cycles.

After ``rst_n`` rises, the block reads its correction word 0 and the taps
before it takes a line. The first line accepted is the first whose start is at
the input port 8 or more ``clk`` cycles after the first cycle in which
``rst_n`` is sampled high. An earlier start is ignored with the rest of its
line. The interface document (section Resets) gives the ``aclk`` edge on
which ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` can first rise
after ``aresetn`` rises.

Scan
----

In scan test, set ``test_mode`` high, which bypasses both reset
synchronizers, opens every clock gate's test enable and holds the SRAMs
disabled. ``scan_en`` high selects shift. Drive both clock ports at 25 MHz
while shifting. The eight chains each hold flip-flops of one clock domain, so
no lockup latch is needed. Their lengths come from the scan chain report of
the placement in sign-off run signoff-16, and the chains of the view netlist
have the same lengths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chain (``scan_in``, ``scan_out``)
     - clock
     - flip-flops
   * - 0, 1, 3, 4, 5 and 6
     - ``clk``
     - 1,276 each
   * - 7
     - ``clk``
     - 1,274
   * - 2
     - ``aclk``
     - 355

A load of the longest chain takes 1,276 shift cycles, or 51.0 us at 25 MHz.
In functional mode each ``scan_out`` is held low by ``test_mode``.

The timing models cover functional mode only. Time scan shift on the block's
netlist and SPEF with ``rfe_shift.sdc``, either on the block alone, where the
SDC's budgets of 20 ns each way apply at its pins, or flat within your own
scan timing. In the hand-off views run of release 2.1, ``make views-check``
timed the block alone in this way in plain OpenSTA, with the kit's Liberty of
each corner, and found a worst slack of +14.137 ns setup and +0.332 ns hold
at the slow corner and +17.447 ns setup and +0.098 ns hold at the fast
corner.

Spare cells
-----------

The block holds 996 spare cells for changes in metal only, in 53 clusters on a
grid of about 200 um over the standard-cell area and six small clusters in the
line-bank channels (specification, spare cells). ``rfe_spares.rpt`` lists each
cluster with its place, its clock and its cells by instance name. In the
hand-off views run of release 2.1 it found no standard-cell row more than
149.2 um from a cluster. The spare gates' inputs are tied inactive and
their outputs are open. Each open-area cluster has two scan flip-flops on the
scan chains, behind a clock gate of their own that the first of them holds
closed and whose test enable is that of the other gates. The spare cells
therefore change nothing that you see at the pins or in the timing models. A flip-flop brought into use is therefore already
clocked and on a chain, and ``test_mode`` opens its gate like every other.

A change in spare cells is made on the block's routed database and needs new
views of the block: the GDS, the netlist, the SPEF and both timing models.
The LEF, whose obstructions cover the signal layers whole, the base layers,
the pins and the outline stay. The trial change of release 2.1 wired a flag from one cluster's
gate, one flip-flop and two gates in eight nets, rerouted 11 nets, and kept
every slack of the block to 0.1 ps (run records, trial change in spare
cells).

Release 3.0
-----------

Release 3.0 writes release 2.2's change into the RTL and fixes at their
cause the weaknesses that release 2.1's base layers left (specification,
clocks, resets and modes; early-start event; spare cells). For the chip,
these change:

- Every mask layer is new. The GDS, the LEF, the netlist, the SPEF, both
  timing models and both SDC files must be taken again.
- ``ID`` reads 0x52464503 (release 2.2: 0x52464502, release 2.1:
  0x52464501). ``STATUS[3]`` (``START_EARLY``) works as in release 2.2.
- ``rst_n`` has no minimum width. The core is held in reset for at least
  four ``clk`` cycles and the AXI domain sees it in reset until two ``aclk``
  edges after it, so a core reset alone never sets a ``STATUS`` bit (see
  Resets).
- The spare field keeps its 996 cells and its reach. Each spare clock gate
  is now clocked through a short branch of its own, so a spare flip-flop
  brought into use comes within -0.15 to +0.45 ns of the mean clock
  arrival without joining a far leaf.
- The pixel input registers are clocked about 0.03 ns before the mean at the
  fast corner, which gives the inputs more hold margin (sign-off run
  signoff-21: +0.228 ns of setup at the slow corner and +0.159 ns of hold at
  the fast corner, against +0.290 and +0.105 ns in release 2.2).

The LEF of release 3.0 (hand-off views run views-4, from the final DEF of
signoff-21) against release 2.2's (``make views-start-early`` on a checkout
of release 2.2's commit 3288a5d, whose rebuilt change DEF was release 2.2's
to the bit): the size (2,153.76 x 1,455.30 um), the 191 pins with their
names, directions, uses, layers and shapes, their order and the
obstructions are identical. The two files differ only in the antenna
figures of 162 pins (the gate, diffusion, partial metal and cut areas and
the antenna ratios), which follow the cells and wires behind each pin in
the new base layers. Reread them for the chip's antenna check. ``make
views-check`` passed on views-4: the hand-off constraints give the project's
worst slacks within 0.3 ps, and the timing models give every port's setup,
hold and clock-to-output times within 8.2 ps of the routed netlist's.

SRAM test pins
--------------

Each SRAM's built-in self-test port (``A_BIST_CLK``, ``A_BIST_EN``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM``) is tied low inside the block, and
``A_DLY`` is tied high as the SRAM's datasheet requires. None of them reaches
a pin, so the chip cannot run the SRAMs' self-test. Through the AXI port,
software can write and read back every word of the two correction SRAMs and
the tap words (480 to 511) of line bank 0. The other words of the four line
banks hold the stored back lines and cannot be reached from the AXI port, so
only the back output of the pixel path shows their faults.

Power
-----

The supply pins are the vertical TopMetal1 stripes of ``VDD`` and ``VSS``,
each 3.2 um wide and 1,442.94 um long (y = 6.18 to 1,449.12 um), with 50.4 um
between stripes of one net. Join them from TopMetal2 through TopVia2, which
the block leaves free. The two sides of the core ring are supply pins too.

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - net
     - stripes
     - width (um)
     - left edge x (um)
   * - ``VDD``
     - 42
     - 3.2
     - 56.36 + 50.4 n, n = 0 to 41
   * - ``VSS``
     - 42
     - 3.2
     - 31.16 + 50.4 n, n = 0 to 41
   * - ``VDD`` ring
     - 2
     - 5.0
     - 3.66 and 2,145.10
   * - ``VSS`` ring
     - 2
     - 5.0
     - 10.66 and 2,138.10 (y = 13.18 to 1,442.12 um)

Inside the block, the TopMetal1 stripes connect down to the Metal1 rails of
the rows, to the Metal5 side of the ring and to the Metal5 straps over the
SRAMs, which cross the SRAMs' Metal4 supply pins. The abstract shows only the
TopMetal1 stripes and ring sides, as the supply pins. The Metal5 straps and
ring and the Metal1 rails lie under the abstract's obstructions.

The block is signed off with its supply fed from a chip grid of horizontal
TopMetal2 straps across it. The straps are 10 um wide and alternate between
``VDD`` and ``VSS`` every 80 um, so the straps of one net are 160 um apart. In
the block's coordinates the ``VDD`` straps are centred at y = 40 + 160 n um
and the ``VSS`` straps at y = 120 + 160 n um (n = 0 to 8). The 80 um step is
the width of the kit's pad cells, so the straps stay on the slots of the
chip's west and east pad rows, and a core supply pad can be placed at the end
of any strap. A strap is joined through TopVia2 to every TopMetal1 stripe and
ring side of its own net that it crosses. The IR check takes these crossings
as ideal supplies, 396 points on each net at the centre of the stripe and of
the strap. ``scripts/supply_feed.py`` generates the points from the final DEF,
and they are kept in the ``[power]`` table of the sign-off configuration.

The specification allows a static IR drop of 3% (36 mV) on each rail. On the
bench's workload at 144 MHz the block draws 37.33 mW (sign-off run
signoff-16). Release 2.1 was not measured at 120 MHz, where the layout of
release 2.0 drew 31.12 mW (run timing-120-2). The IR check of signoff-16
gave the drops below with the straps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - feed
     - ``VDD`` drop
     - ``VSS`` drop
   * - TopMetal2 straps, 10 um wide, 160 um pitch (signed off)
     - 0.043% (0.515 mV)
     - 0.040% (0.477 mV)

The worst ``VDD`` drop lies on the Metal1 rails near x = 1,300 um,
y = 533 um, and the worst ``VSS`` drop near x = 1,311 um, y = 310 um, both
just west of the line-delay SRAMs. A feed at the ends of the stripes alone,
over the north and south edges of the core ring, was not checked on this
layout, so no drop is given for it.

The drops of the chip's grid and of the block add. Your grid must therefore
keep its own drop to the crossings within the rest of the limit, which is
2.96% (35.5 mV) with straps like those above. If your grid feeds the block in
another way, check the block with your own feed. For straps of another width,
pitch or position, give their width, pitch and the centre of the first
``VDD`` strap to the script (``--width``, ``--pitch`` and ``--offset``) and
replace the ``[power]`` table with its output.

Both figures are estimates. They rest on the typical corner (1.20 V, 25 C),
with the kit's typical Liberty for the cells and for the SRAMs, and on the
activity of a simulation without cell delays, which leaves out glitch power.
No power or drop was computed at the slow or fast corner.

Fill
----

The GDS holds filler cells in every row but no density fill. Run the kit's
fill on the chip's merged GDS, which fills the free space inside the block
too, and keep TopMetal2 over the block for the chip's grid and fill.

Sign-off run signoff-16 checked the GDS of release 2.1 against the kit's 590
main DRC rules, with the SRAMs as black boxes, and found no marker. The
sign-off's DRC with the kit's extra rules (``signoff/rfe_extra.toml``, 862
rules) found no marker on a GDS of the same cells and shapes (run
drc-extra-4). Density was not checked, and the kit's own DRC script with its
density rules has not been run on this GDS.

Keep-outs
---------

The abstract blocks Metal1 to Metal5 over the whole outline and TopMetal1
everywhere except on the supply pins. TopMetal2 and TopVia2 carry nothing of
the block, so your grid and your wires may cross the block on TopMetal2. Place
no cell and route no wire of the chip on the lower layers inside the outline.
The signal pins lie on the block's edge, on Metal3 on the west and east edges
and on Metal4 on the north and south edges, and the abstract gives each pin's
antenna areas for your antenna repair.
