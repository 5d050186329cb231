Hand-off views
==============

The hand-off views run of release 1.0 built and checked the views on commit
af5fd00, from the routed layout of sign-off run signoff-6 (commit af5fd00),
which was built from an empty build folder. The stage inputs all matched that
build, so ``make views`` wrote the views without rerunning a layout stage, and
``make views-check`` and ``make views-check-fault`` then ran in the open
timer, OpenSTA, and Python. From an empty views folder, ``make views`` took
1 minute 14 seconds, ``make views-check`` 5 minutes 8 seconds on one job and
``make views-check-fault`` 50 seconds.

On a clean clone of commit 02f0dc1, after ``make test``, ``make views``
rebuilt the flow from placement to GDS (the same final DEF to the bit as the
release) and every view in 5 minutes, and ``make views-check`` gave the same
figures and the same single miss.

``make views-check`` failed on one port. The model gave ``s_axi_wdata[7]`` a
hold time 10.1 ps above the netlist's at the slow corner, against a tolerance
of 10 ps. Every other comparison passed, and every check failed on its fault.
The models are now written with the inputs of each gate timed one at a time,
and the check passes (see the hold at ``s_axi_wdata[7]`` below).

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
together, and the two choices move the worst slack by 0.7 ps at most.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mode, corner
     - setup, project (ns)
     - setup, hand-off (ns)
     - hold, project (ns)
     - hold, hand-off (ns)
   * - func, slow
     - 0.2884
     - 0.2884
     - 0.1596
     - 0.1596
   * - func, fast
     - 2.1926
     - 2.1922
     - 0.0778
     - 0.0778
   * - shift, slow
     - 14.5031
     - 14.5038
     - 0.3226
     - 0.3220
   * - shift, fast
     - 17.6177
     - 17.6173
     - 0.0987
     - 0.0987

The largest difference is 0.7 ps, in the shift mode's setup slack at the slow
corner. Neither file holds a ``source`` command or an absolute path.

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
them to the setup and hold arcs, which already agreed within 8.1 ps in the
views of commit 0e2f7d8. Timed as a chip times every cell, with the derates
applied to the model too, all groups but one are within the tolerance
(hand-off views run of release 1.0, worst port of each group, difference
model less netlist)::

   Timing model against the routed netlist, slow
   group          figure               ports netlist_ns  model_ns  worst_ps  port
   axi_inputs     setup                   65     1.5885    1.5889      +1.1  s_axi_awaddr[5]
   axi_inputs     hold                    65     0.9615    0.9617     +10.1  s_axi_wdata[7]  FAIL: outside 10 ps
   axi_outputs    clock-to-output max     42     3.3218    3.3225      +1.2  s_axi_rdata[9]
   axi_outputs    clock-to-output min     42     2.0002    2.0004      +0.5  s_axi_rdata[26]
   pixel_inputs   setup                   28    -0.4033   -0.4034      -0.3  in_front_data[9]
   pixel_inputs   hold                    28     1.0459    1.0461      +0.3  in_front_data[4]
   pixel_outputs  clock-to-output max     28     4.3356    4.3436      +8.0  out_back_data[10]
   pixel_outputs  clock-to-output min     28     2.3853    2.3851      -2.5  out_back_data[11]
   View check FAILED (1 failures)

   Timing model against the routed netlist, fast
   axi_inputs     setup                   65     0.6095    0.6097      +1.4  s_axi_awaddr[6]
   axi_inputs     hold                    65     0.4347    0.4361      +3.4  s_axi_wdata[7]
   axi_outputs    clock-to-output max     42     1.4014    1.4014      +0.3  s_axi_awready
   axi_outputs    clock-to-output min     42     0.8615    0.8614      -0.2  s_axi_rdata[12]
   pixel_inputs   setup                   28    -0.2099   -0.2099      +0.1  in_front_data[9]
   pixel_inputs   hold                    28     0.4731    0.4730      -0.1  in_front_data[6]
   pixel_outputs  clock-to-output max     28     1.7802    1.7817      +1.9  out_back_data[3]
   pixel_outputs  clock-to-output min     28     1.0084    1.0083      -1.0  out_back_data[2]
   View check passed

The miss is on the falling data edge. The netlist needs 0.8811 ns of hold at
``s_axi_wdata[7]``, on the path through ``input6773``, an ``sg13g2_a22oi_1``
and an inverter to ``u_axi_registers.access_data[7]``. The model's hold table
gives 0.8912 ns at zero slew on both pins, its first entry, so the table itself
holds the difference and no interpolation adds to it. The model asks for more
hold than the block needs, which is the safe side for the chip. Of the 65
timed AXI inputs at the slow corner, 42 agree within 0.6 ps and 23 lie 2.8 to
10.1 ps above the netlist, the largest after ``s_axi_wdata[7]`` being
``s_axi_awaddr[3]`` and ``s_axi_araddr[3]`` (8.9 ps). Writing the session's
derates in the form of the hand-off SDC (without ``-cell_delay``) left the
netlist's figure unchanged, so they are not the cause.

The netlist and model columns give the worst port of the group, and the
difference column the largest difference of any port. ``s_axi_awaddr[1:0]``
and ``s_axi_araddr[1:0]`` reach no register in either. The models describe
functional mode, with ``scan_en`` and ``test_mode`` low. Scan shift must be
timed on the netlist and SPEF with the shift SDC, at 25 MHz on both clock
ports.

Hold at ``s_axi_wdata[7]``
--------------------------

The path was reported in both timers at the slow corner, in OpenSTA on the
netlist and in the layout tool's session that writes the model. Both give the
same clock arrival at the capture register (1.6197 and 1.6199 ns), no clock
reconvergence pessimism, the same 5% derates, zero slew at the port and the
same extracted capacitances on every net of the path. They part at the gate.
The ``sg13g2_a22oi_1`` is the register's load mux, and its inputs ``A2`` and
``B2`` carry the enable and its inverse. The layout tool times such inputs as
switching together and makes their early edges faster (18 ps on the slew of
``A2`` to ``Y``). The early slew at ``Y`` is the least over all four inputs,
so that faster edge also reaches the path from the port through ``B1``::

   pin                 OpenSTA on the netlist    model session
   _27588_/Y slew      0.1027                    0.0849
   _27589_/Y delay     0.1251                    0.1164
   library hold time  -0.2559                   -0.2547
   hold at the port    0.8811                    0.8912

The data arrives 8.6 ps earlier, mostly in the inverter, the register's
hold time is 1.2 ps larger at the faster data slew, and the clock arrives
0.2 ps later, which makes the 10.1 ps. With the inputs timed one at a time in the same
session, the port needs 0.8813 ns. The other AXI inputs that lay 2.8 to
8.9 ps above the netlist came within 0.4 ps with the same change.

The model sessions now set the layout tool to time the inputs of each gate
one at a time, as OpenSTA does, through a settings file of their own. Only
the hold arcs of the AXI inputs changed. Rebuilt from the release layout,
the models compare as below (difference model less netlist, largest of any
port of the group):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group, corner
     - before (ps)
     - port before
     - after (ps)
     - port after
   * - AXI input hold, slow
     - +10.1
     - ``s_axi_wdata[7]``
     - +0.4
     - ``s_axi_wstrb[0]``
   * - AXI input hold, fast
     - +3.4
     - ``s_axi_wdata[7]``
     - -0.2
     - ``s_axi_wdata[1]``

Every other group kept its figures, and ``make views-check`` passed::

   Timing model against the routed netlist, slow
   group          figure               ports netlist_ns  model_ns  worst_ps  port
   axi_inputs     setup                   65     1.5885    1.5889      +1.1  s_axi_awaddr[5]
   axi_inputs     hold                    65     0.9615    0.9617      +0.4  s_axi_wstrb[0]
   axi_outputs    clock-to-output max     42     3.3218    3.3225      +1.2  s_axi_rdata[9]
   axi_outputs    clock-to-output min     42     2.0002    2.0004      +0.5  s_axi_rdata[26]
   pixel_inputs   setup                   28    -0.4033   -0.4034      -0.3  in_front_data[9]
   pixel_inputs   hold                    28     1.0459    1.0461      +0.3  in_front_data[4]
   pixel_outputs  clock-to-output max     28     4.3356    4.3436      +8.0  out_back_data[10]
   pixel_outputs  clock-to-output min     28     2.3853    2.3851      -2.5  out_back_data[11]
   View check passed

``make views-check-fault`` still saw each check fail on its fault, and the
altered model now fails on ``out_front_data[0]`` alone.

The closest port is now ``out_back_data[10]``, whose longest clock-to-output
time is 8.0 ps over the netlist's. The layout tool's own path report gives
4.3361 ns there, within 0.5 ps of OpenSTA's 4.3356 ns, and at the load of a
table point the model is still 8.2 ps over. The difference therefore lies in
the model's arc and not in the timing of the session or in interpolation. It
is on the late side, so a chip would see that output 8 ps later than it is.

Clocks
------

``rfe_clocks.rpt`` gives the figures that the integration notes take for the
clock pins. The arrival of each clock pin is the mean of its early and late
arrival::

   clock  sinks        pins  least_ns   mean_ns   most_ns
   clk    flip-flops   8630     1.471     1.557     1.731     (slow)
   clk    SRAMs           6     0.770     0.799     0.818     (slow)
   aclk   flip-flops    349     1.569     1.597     1.621     (slow)
   clk    flip-flops   8630     0.637     0.678     0.748     (fast)
   clk    SRAMs           6     0.337     0.347     0.354     (fast)
   aclk   flip-flops    349     0.684     0.695     0.703     (fast)
   aclk may reach its pin up to 0.469 ns after and 0.406 ns before clk at the slow corner
   aclk may reach its pin up to 0.164 ns after and 0.134 ns before clk at the fast corner

The fast corner binds, through hold from ``clk`` to ``aclk`` (164 ps) and
from ``aclk`` to ``clk`` (134 ps). The integration notes ask the chip for
100 ps between the two clock pins, which leaves 34 ps of these.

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

   pixel_outputs  clock-to-output max     28     4.3356    4.3436     +51.8  out_front_data[0]  FAIL: outside 10 ps
   Model check failed on the altered arc, as it should
   FAIL: pin in_front_valid is not on the west edge: [(2153.04, 830.66, 2153.76, 830.86)]
   Abstract check failed on the moved pin, as it should
   func slow with larger setup uncertainty setup: project 0.2884 ns, hand-off 0.1884 ns, difference -100.0 ps, FAIL: outside 1.0 ps
   Constraints check failed on the larger setup uncertainty, as it should
   FAIL: build/rfe/views-work/fault/rfe_func_source.sdc line 1 sources a file
   Constraints check failed on the sourced file, as it should
   aclk may reach its pin up to -0.086 ns after and 0.134 ns before clk at the fast corner
   FAIL: the paths between the clocks miss with both pins on one edge
   Clock report failed on the larger hold uncertainty, as it should

The altered model has 50 ps added to the first clock-to-output table of
``out_front_data[0]``. The moved pin is ``in_front_valid``, placed on the
east edge. The clock report was given 250 ps more hold uncertainty on
``aclk``, which leaves the paths from ``clk`` to ``aclk`` 86 ps short. The
model check on the altered model also reported the ``s_axi_wdata[7]`` hold
miss of the models of that run, but the target looks for the failure line of
``out_front_data[0]``, which only the altered arc produces.

Release 1.1
-----------

``make views``, ``make views-check`` and ``make views-check-fault`` ran again
on the layout of release run signoff-9 (commit e8e72bc), whose final DEF
equals that of signoff-8 to the bit. Every check passed with the models'
settings above, and each planted fault failed its check. The hand-off SDCs
gave the project's slack to within 0.8 ps in both modes at both corners. The
worst model differences were:

=============== ============================ ======== ========
group           figure                       slow     fast
=============== ============================ ======== ========
AXI inputs      setup                        +2.9 ps  +2.8 ps
AXI inputs      hold                         +0.2 ps  +0.1 ps
AXI outputs     clock to output, most        +0.5 ps  +0.4 ps
pixel inputs    setup                        +0.4 ps  +0.2 ps
pixel inputs    hold                         -0.3 ps  -0.3 ps
pixel outputs   clock to output, most        +4.3 ps  +1.6 ps
pixel outputs   clock to output, least       -2.6 ps  -1.3 ps
=============== ============================ ======== ========

The clock report now lists the 94 clock gates with their registers and
branch delays, and gives 8,295 of 9,107 register clock pins behind a gate.
``aclk`` may reach its pin up to 378 ps after and 470 ps before ``clk`` at the
slow corner, and 130 ps and 154 ps at the fast corner.

Release 1.2
-----------

``make views`` ran again on the layout of release run signoff-11 (commit
680e245). The LEF, the netlist, the SPEF, both Liberty models, both SDCs and
the stage, fanout and clock reports are byte for byte those of release 1.1,
and the GDS has the same cells and shapes, differing only in its time stamps.
``make views-check`` was therefore not run again, and its release 1.1
results above stand for release 1.2.

Release 3.0 skew windows (views-5)
----------------------------------

The integration notes promise the chip 100 ps between the ``clk`` and
``aclk`` pins at every corner, but the clock report failed only on a window
below 0 ns, and release 3.0's windows were in no run record. The report also
took, for each of its four checks, the first path that the timer returned.
The timer returns the worst path of each path group, and in release 3.0 the
removal checks of the reset view synchronizer (``u_core_reset_to_axi``) form
an asynchronous group from ``clk`` to ``aclk`` that comes first. The report
therefore gave their slack as the late window, 2.263 ns at the slow corner
and 0.898 ns at the fast one, where the hold paths into the AXI registers
allow 0.474 and 0.174 ns. The same made the report's fault, 0.3 ns of hold
uncertainty on ``aclk``, stop failing in run pre-1, and it was raised to 1 ns
(commit b8bb7dd). On the release layout at the fast corner that fault leaves
the removal checks 0.648 ns, which the old report gave as the window, while
the hold paths into the AXI registers miss by 0.076 ns.

The report now sorts the paths by slack across the groups, prints the
endpoint of each worst path, and fails when either window is below 0.100 ns.
``make views-check-fault`` replaces the 1 ns hold uncertainty with two moved
arrivals: a source latency on ``aclk`` at the fast corner and on ``clk`` at
the slow corner, each the window less 50 ps, which is the timing of a layout
whose clock tree to that pin is that much slower.

Run views-5 built the layout on commit ba8676b, with the report and fault
target above, from an empty build folder: ``make final`` with 8 threads on 8 cores in 4 minutes
21 seconds, then ``make views`` in 30 seconds, ``make views-check`` (four
jobs) in 42 seconds and ``make views-check-fault`` in 32 seconds. The final
DEF has the SHA-256 ``07401ecb72a5dc85...``, the release 3.0 DEF of
signoff-21 and signoff-23, so the windows are those of the layout handed off.
The first ``make views`` ran the old report, and the second reran only the
clock report::

   Worst slack between the clocks at the slow corner
   paths          check   slack_ns  endpoint
   clk to aclk    setup      1.428  u_axi_registers.toggle_stage1[1]$_DFF_P_/SCD
   clk to aclk    hold       0.474  u_axi_registers.load_request$_DFF_PP0_/D
   aclk to clk    setup      2.518  u_back_profile.below$_DFF_PP0_/D
   aclk to clk    hold       0.402  u_peak_servo.silhouette_minimum[28]$_DFF_PP0_/D
   aclk may reach its pin up to 0.474 ns after and 0.402 ns before clk at the slow corner

   Worst slack between the clocks at the fast corner
   paths          check   slack_ns  endpoint
   clk to aclk    setup      2.044  u_axi_registers.toggle_stage1[1]$_DFF_P_/SCD
   clk to aclk    hold       0.174  u_axi_registers.toggle_stage1[3]$_DFF_P_/D
   aclk to clk    setup      5.041  u_back_profile.below$_DFF_PP0_/D
   aclk to clk    hold       0.140  u_peak_servo.overlap_minimum[22]$_DFF_PP0_/D
   aclk may reach its pin up to 0.174 ns after and 0.140 ns before clk at the fast corner

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - window
     - slow, old report
     - slow, views-5
     - fast, old report
     - fast, views-5
   * - ``aclk`` after ``clk``
     - 2,263 ps
     - 474 ps
     - 898 ps
     - 174 ps
   * - ``aclk`` before ``clk``
     - 402 ps
     - 402 ps
     - 140 ps
     - 140 ps

Every window holds the 100 ps, so ``signoff/pending`` has no row for them.
The early side at the fast corner binds, 40 ps above the promise, through
hold from ``u_axi_registers.overlap_min_peak[22]`` to
``u_peak_servo.overlap_minimum[22]``. The release 2.1 figures of the
integration notes' table (146 and 183 ps at the fast corner) are replaced by
these. ``make views-check`` passed as in views-4: the hand-off constraints
within 0.3 ps of the project's worst slacks, the models within 8.2 ps of the
netlist (``s_axi_wvalid`` setup, slow corner), and the abstract with its 191
pins on their edges.

``make views-check-fault`` failed every check on its fault, the two clock
faults with::

   set_clock_latency -source 0.1240 [get_clocks aclk]
   aclk may reach its pin up to 0.050 ns after and 0.264 ns before clk at the fast corner
   FAIL: aclk may reach its pin only 0.0505 ns after clk at the fast corner, below the 0.100 ns promised
   Clock report failed on aclk moved later at the fast corner, as it should
   set_clock_latency -source 0.3520 [get_clocks clk]
   aclk may reach its pin up to 0.826 ns after and 0.050 ns before clk at the slow corner
   FAIL: aclk may reach its pin only 0.0498 ns before clk at the slow corner, below the 0.100 ns promised
   Clock report failed on clk moved later at the slow corner, as it should

The old report passed both planted inputs, with 0.774 ns after and 0.264 ns
before ``clk`` at the fast corner, and 2.615 ns and 0.050 ns at the slow
corner.

The windows come from the views' SPEF, extracted with the kit's nominal
rules, and the block's 5% derates, not from sign-off's extraction at maximum
and minimum RC, and no typical corner was timed.

Left unchecked
--------------

* The models were compared at one point of their tables, with an ideal driver
  and 20 fF, not across the range of slews and loads that a chip will use.
* The SPEF is the flow's extraction with the kit's nominal rules. Sign-off
  extracts afresh at maximum RC for the slow corner and minimum RC for the
  fast one, so the views' slacks differ from sign-off's (+0.242 ns setup and
  +0.079 ns hold in signoff-6, +0.639 ns and +0.079 ns in signoff-9).
* Each hand-off SDC names its reference registers by their names inside the
  block. Read in flat chip timing, they need the block instance's path in
  front, which no run tried.
* The abstract was not read by a chip-level router. Its TopMetal1 blockages
  abut the supply pins without a spacing margin.
* The power and IR drop figures in the integration notes are those of the
  sign-off runs at the typical corner, not recomputed here.
* The kit's DRC with its standard tables, whose density results the
  integration notes give, was run on the GDS of commit 0e2f7d8 and not on
  that of commit af5fd00.
* The cause of the 8.0 ps clock-to-output difference at
  ``out_back_data[10]`` on the release 1.0 layout was not found (4.3 ps at
  ``out_back_valid`` on release 1.1).
* ``make views`` keeps the default thread count of the layout stages, because
  that count is part of each stage's input stamp, and a different count would
  rebuild the layout from synthesis. The views themselves run on 4 threads.
