Hand-off views
==============

The hand-off views were rebuilt and checked on the routed layout of sign-off
run signoff-5 (commit 0e2f7d8, whose final DEF is the one of signoff-4 on
commit 34797b9). The views were built on commit a957d8f, whose stage inputs
all match those of that build, so ``make views`` wrote the views without
rerunning a layout stage, and ``make -j4 views-check`` and ``make
views-check-fault`` then ran in the open timer, OpenSTA, and Python. From an
empty views folder, ``make views`` took 1 minute, ``make -j4 views-check`` 1
minute 38 seconds and ``make views-check-fault`` 48 seconds.

What changed
------------

* The hand-off SDC was a copy of the functional constraints, which source the
  sign-off command's SDC procedures by their absolute path and could not be
  read anywhere else. Each mode now has its own, ``rfe_func.sdc`` and
  ``rfe_shift.sdc``, written by the timer from the project's constraints on
  the final database with both corners loaded. Every port budget then refers
  to one named register whose clock arrival is nearest the mean at both
  corners. Resolved to numbers, the budgets would hold one corner's mean
  arrival, and those of ``clk`` lie 1.0 ns apart between the corners, so the
  register's pin stays and the timer finds its arrival at each corner. With
  two corners loaded the writer names the slow library on each port driver,
  which a fast session cannot read, so that name is dropped.
* The timing models are written from the hand-off functional SDC without its
  port drivers, so that models and SDC come from the same constraints.
* The stage and fanout reports are views of their own, run on the routed
  database with its SPEF. A third report gives the clock insertion delays and
  the skew that the paths between the two clocks allow at the clock pins,
  timed on the views with the hand-off SDC.
* The abstract blocked Metal1 to Metal5 only. It now blocks TopMetal1 as well,
  everywhere except on the supply pins (265 rectangles), and leaves TopMetal2
  and TopVia2 to the chip.
* ``make views-check`` compares the SDC, the models and the abstract with the
  routed design, and ``make views-check-fault`` sees each comparison fail.

Constraints
-----------

Each SDC was read in plain OpenSTA with nothing but the kit's Liberty of one
corner, the view netlist and the SPEF, and compared with the project's own
constraints read in the same way, with the sign-off command's SDC procedures
that they source. The tolerance is 1 ps. The project's constraints pick the
reference register at each corner alone, the hand-off ones at both corners
together, and the two choices move the worst slack by 0.2 ps at most.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mode, corner
     - setup, project (ns)
     - setup, hand-off (ns)
     - hold, project (ns)
     - hold, hand-off (ns)
   * - func, slow
     - 1.0717
     - 1.0717
     - 0.1043
     - 0.1043
   * - func, fast
     - 2.1682
     - 2.1683
     - 0.0657
     - 0.0657
   * - shift, slow
     - 13.5442
     - 13.5444
     - 0.3621
     - 0.3621
   * - shift, fast
     - 17.1976
     - 17.1977
     - 0.1131
     - 0.1131

The largest difference is 0.2 ps. Neither file holds a ``source`` command or
an absolute path.

Timing models against the netlist
---------------------------------

Each model was loaded in a wrapper and timed against the routed netlist and
SPEF, at the same corner and under the same constraints: both clocks at their
functional periods, every input and output delay 0 ns from the clock edge at
the pin, an ideal driver on each input, 20 fF on each output, and the block's
5% derates. Each port's setup and hold time, or its longest and shortest
clock-to-output time, was compared. The tolerance is 10 ps, a fifth of the
constraints' 50 ps hold uncertainty, so that a model error within it cannot
hide a hold miss at chip level that the uncertainty would not cover.

The first comparison applied the derates to the netlist only and put the
outputs outside it. The model's clock-to-output times were 131 to 190 ps short
of the longest and 128 to 185 ps over the shortest, which is 5% of about 3 ns.
The model writer leaves the derates out of clock-to-output arcs and applies
them to the setup and hold arcs, which already agreed within 8.1 ps. Timed as
a chip times every cell, with the derates applied to the model too, all groups
are within the tolerance (hand-off views run, worst port of each group,
difference model less netlist)::

   Timing model against the routed netlist, slow
   group          figure               ports netlist_ns  model_ns  worst_ps  port
   axi_inputs     setup                   65     1.5336    1.5340      +1.2  s_axi_awaddr[9]
   axi_inputs     hold                    65     1.1813    1.1814      +8.1  s_axi_wdata[1]
   axi_outputs    clock-to-output max     42     3.4208    3.4213      +2.5  s_axi_arready
   axi_outputs    clock-to-output min     42     2.4729    2.4730      +0.7  s_axi_rdata[9]
   pixel_inputs   setup                   28    -0.5866   -0.5866      +0.3  in_back_data[9]
   pixel_inputs   hold                    28     1.2220    1.2219      -0.3  in_back_data[1]
   pixel_outputs  clock-to-output max     28     4.1271    4.1344      +7.3  out_back_data[10]
   pixel_outputs  clock-to-output min     28     2.4412    2.4406      -3.9  out_back_data[1]

   Timing model against the routed netlist, fast
   axi_inputs     setup                   65     0.5987    0.5993      +1.7  s_axi_awaddr[4]
   axi_inputs     hold                    65     0.5306    0.5305      +2.5  s_axi_wdata[1]
   axi_outputs    clock-to-output max     42     1.4333    1.4333      +1.2  s_axi_arready
   axi_outputs    clock-to-output min     42     1.0555    1.0554      -0.2  s_axi_rdata[8]
   pixel_inputs   setup                   28    -0.2950   -0.2951      -0.1  in_front_data[8]
   pixel_inputs   hold                    28     0.5522    0.5523      -0.1  in_back_start
   pixel_outputs  clock-to-output max     28     1.7261    1.7277      +1.6  out_back_data[10]
   pixel_outputs  clock-to-output min     28     1.0521    1.0524      -1.3  out_back_data[8]

The netlist and model columns give the worst port of the group, and the
difference column the largest difference of any port. ``s_axi_awaddr[1:0]``
and ``s_axi_araddr[1:0]`` reach no register in either. The models describe
functional mode, with ``scan_en`` and ``test_mode`` low. Scan shift must be
timed on the netlist and SPEF with the shift SDC, at 25 MHz on both clock
ports.

Clocks
------

``rfe_clocks.rpt`` gives the figures that the integration notes take for the
clock pins. The arrival of each clock pin is the mean of its early and late
arrival::

   clock  sinks        pins  least_ns   mean_ns   most_ns
   clk    flip-flops   8574     1.707     1.799     1.981     (slow)
   aclk   flip-flops    349     1.856     1.889     1.921     (slow)
   clk    flip-flops   8574     0.750     0.791     0.865     (fast)
   aclk   flip-flops    349     0.801     0.811     0.821     (fast)
   aclk may reach its pin up to 0.422 ns after and 0.658 ns before clk at the slow corner
   aclk may reach its pin up to 0.156 ns after and 0.211 ns before clk at the fast corner

The fast corner binds, through hold from ``clk`` to ``aclk`` (156 ps) and
from ``aclk`` to ``clk`` (211 ps). The integration notes ask the chip for
100 ps between the two clock pins, which leaves 56 ps of these.

Abstract
--------

The check reads the LEF as text. Every signal pin lies on its edge (28 west,
28 east, 115 north, 18 south), both clock pins within 20 um of the centre of
the north edge, the supply pins have shapes on TopMetal1 only, Metal1 to
Metal5 are blocked over the whole outline, and the TopMetal1 blockages and
supply pins cover the outline exactly (3,134,366.9 um2) without overlapping.
The abstract of the previous views failed it, with no TopMetal1 obstruction.
Of the supply grid the abstract shows the 84 TopMetal1 stripes and the 4
TopMetal1 sides of the ring, as pins. The Metal5 straps and ring and the
Metal1 rails are hidden under the obstructions. The GDS has no shape on
TopVia2 or TopMetal2.

Each check seen to fail
-----------------------

``make views-check-fault`` gave::

   pixel_outputs  clock-to-output max     28     4.1271    4.1344     +51.8  out_front_data[0]  FAIL: outside 10 ps
   Model check failed on the altered arc, as it should
   FAIL: pin in_front_valid is not on the west edge: [(2153.04, 768.5, 2153.76, 768.7)]
   Abstract check failed on the moved pin, as it should
   func slow with larger setup uncertainty setup: project 1.0717 ns, hand-off 0.9717 ns, difference -100.0 ps, FAIL: outside 1.0 ps
   Constraints check failed on the larger setup uncertainty, as it should
   FAIL: build/rfe/views-work/fault/rfe_func_source.sdc line 1 sources a file
   Constraints check failed on the sourced file, as it should
   aclk may reach its pin up to -0.094 ns after and 0.211 ns before clk at the fast corner
   FAIL: the paths between the clocks miss with both pins on one edge
   Clock report failed on the larger hold uncertainty, as it should

The altered model has 50 ps added to the first clock-to-output table of
``out_front_data[0]``. The moved pin is ``in_front_valid``, placed on the
east edge. The clock report was given 250 ps more hold uncertainty on
``aclk``, which leaves the paths from ``clk`` to ``aclk`` 94 ps short.

Left unchecked
--------------

* The models were compared at one point of their tables, with an ideal driver
  and 20 fF, not across the range of slews and loads that a chip will use.
* The SPEF is the flow's extraction with the kit's nominal rules. Sign-off
  extracts afresh at maximum RC for the slow corner and minimum RC for the
  fast one, so the views' slacks differ from sign-off's (+1.090 ns setup and
  +0.078 ns hold in signoff-5).
* Each hand-off SDC names its reference registers by their names inside the
  block. Read in flat chip timing, they need the block instance's path in
  front, which no run tried.
* The abstract was not read by a chip-level router. Its TopMetal1 blockages
  abut the supply pins without a spacing margin.
* The power (48.6 mW) and IR drop figures in the integration notes are those
  of signoff-4 and signoff-5 at the typical corner, not recomputed here.
* ``make views`` keeps the default thread count of the layout stages, because
  that count is part of each stage's input stamp, and a different count would
  rebuild the layout from synthesis. The views themselves run on 4 threads.
