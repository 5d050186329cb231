Trial change in spare cells
===========================

The trial makes a small function from spare cells of the routed layout and
routes it on the signal layers alone, as a late change would be made after
the base layers are released. It starts from the ECO stage's database of the
layout with the spare field (``build/rfe/eco/rfe.odb``), stays outside the
release flow, and has its own sign-off configuration,
``signoff/rfe_spare_trial.toml``, with the block's limits and a ``[frozen]``
table against the routed start.

The function
------------

The change adds a load flag in the core clock domain. It is set by a load
command that the core applies (``u_peak_servo.load_ack``) and cleared at the
next discard of the estimation window (``u_peak_servo.front_clear[4]``, one of
the register copies of the window clear). The discard that a load itself
causes comes in the same cycle as its acknowledge, so the set wins. The flag
is therefore high from a load command until the next window closes or is cut
short, that is, while the servo still runs on the loaded delays. It has no
register address. It can be seen in a scan unload, since the spare
flip-flop stays on its chain.

The RTL change is a patch, ``eco/spare_trial.patch``, which ``make`` applies to
a copy of ``rtl/`` and ``tb/`` in ``build/rfe-spare-trial/source``. It adds the
register ``load_flag`` to ``peak_servo`` and the bench ``load_flag_tb``.

The cluster is ``spare_open39`` at (870, 1123) um, on ``clk``, 8 um from the
flip-flop of ``front_clear[4]`` and about 290 um of Manhattan distance from
that of ``load_ack``. The clock gate loads the flip-flop on either event, and
the flip-flop takes the set event as data:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - pin
     - was on
     - is on
   * - ``spare_open39_nor2_0/A``
     - ``spare_open39_tielo_0_net``
     - ``u_peak_servo.load_ack``
   * - ``spare_open39_nor2_0/B``
     - ``spare_open39_tielo_0_net``
     - ``u_peak_servo.front_clear[4]``
   * - ``spare_open39_nor2_0/Y``
     - open
     - ``spare_open39_load_flag_hold``
   * - ``spare_open39_inv_0/A``
     - ``spare_open39_tielo_1_net``
     - ``spare_open39_load_flag_hold``
   * - ``spare_open39_inv_0/Y``
     - open
     - ``spare_open39_load_flag_enable``
   * - ``spare_open39_slgcp_0/GATE``
     - ``spare_open39_enable``, the first flip-flop's output
     - ``spare_open39_load_flag_enable``
   * - ``spare_open39_sdfrbp_0/D``
     - ``spare_open39_tielo_0_net``
     - ``u_peak_servo.load_ack``
   * - ``spare_open39_sdfrbp_0/RESET_B``
     - ``spare_open39_tiehi_0_net``
     - the core reset net of ``front_clear[4]`` (``net5555``)

The clock gate's ``CLK`` and ``SCE`` and the flip-flop's clock and scan pins
were already on their nets. The script ``eco/spare_trial.tcl`` finds the
source nets by name, moves each pin from its tie net, removes the wires of
every touched net inside ``global_route -start_incremental`` and
``-end_incremental``, and runs ``detailed_route``. It then compares every
cell's master, place, orientation and status with the start and stops if one
differs. ``make spare-trial`` writes the DEF, netlist, SPEF and GDS to
``build/rfe-spare-trial``. On the release layout::

   ECO: 9 nets to route again
   Detailed route: 0 violations
   ECO: 0 cells added, removed, moved or changed

The pins above are those of the release layout. The trial was first built
on layout-trial-13, whose spare gates still had their enable tied low, and
rewired eight nets there.

Cause and fix
-------------

The first run of the script stopped at the first pin (ODB-0370, a pin of a
cell kept from repair cannot be disconnected). The spare cells are kept from
repair so that timing repair leaves them alone, and that also bars their pins
from change. The script now releases each spare cell for its own change and
keeps it again right after.

The trial's configuration could not name its own layout at first. The block
configuration ``signoff/rfe_block.toml`` set ``files.def`` and ``files.gds``,
and an including file may not set them again. Both keys moved to
``signoff/rfe.toml`` and ``signoff/rfe_extra.toml``, which name the same files
as before, so the release configuration checks the same layout.

Results
-------

On the release layout (layout-trial-19, whose final DEF the release runs
rebuilt), the run spare-trial-6 (``--only frozen,slack,clocks,electrical,routing``)
passed every item::

   PASS  frozen       7 of 7 items passed, 65 s
   PASS  slack        42 of 42 items passed, 63 s
   figures: wire_length_um=2.5184e+06 period_ns=6.944 setup_slack_ns=0.28368 hold_slack_ns=0.082492

with 0 cells added, removed, resized or moved and 11 nets rerouted, and the
block's worst slack the same as the start's (+0.284 ns setup, +0.082 ns
hold, so-t8). The flag's own paths had +5.517 ns of setup and +0.524 ns of
hold at the slow corner and +0.173 ns of hold at the fast corner, the same in
``shift``. The load flag bench passed on the patched RTL and on the trial
netlist and failed on the start netlist, as it should (load-flag-2). The run
spare-trial-7 (``--only drc,lvs``) passed LVS (10 of 10 items) and the kit's DRC
deck without the extra rules (3 of 3 items) on the trial's GDS.

The runs below were made on the trial's first layout, layout-trial-13. The
sign-off run spare-trial-1 (``--only frozen,slack,clocks,electrical,routing``)
passed every item. The run spare-trial-4 made the same checks on the start
layout as a reference. Its frozen check could not run there (``frozen.start
is the final layout itself``), and its other checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - start (spare-trial-4)
     - trial (spare-trial-1)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 11
   * - func setup, slow / typical / fast (ns)
     - +0.1635 / +0.5966 / +0.8507
     - +0.1635 / +0.5966 / +0.8507
   * - func hold, slow / typical / fast (ns)
     - +0.2176 / +0.1463 / +0.0690
     - +0.2176 / +0.1463 / +0.0690
   * - shift setup, slow / typical / fast (ns)
     - +14.329 / +16.515 / +17.740
     - +14.329 / +16.515 / +17.740
   * - shift hold, slow / typical / fast (ns)
     - +0.2905 / +0.1700 / +0.0690
     - +0.2905 / +0.1700 / +0.0690
   * - clock skew, port skew (ns)
     - 0.442, 0.244
     - 0.442, 0.244
   * - clock slew (ps)
     - 94.7
     - 94.7
   * - router violations
     - 
     - 0

Setup moved by less than 0.1 ps in every scene. Of the 11 rerouted nets, 8
are the touched ones and 3 are neighbours that the router moved
(``net527``, ``spare_open28_tielo_1_net`` and
``u_axi_registers.overlap_min_peak[2]``). The frozen items of spare-trial-1::

   PASS  frozen       7 of 7 items passed, 90 s
   base_layers 0 changes, placement 0 changes, clock_tree 0 changes, ports 0 changes,
   pins 0 changes, pin_order 0 changes, outline 0 changes

The flag's own paths in spare-trial-1, worst of each kind (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - endpoint
     - func slow setup
     - func slow hold
     - func fast setup
     - func fast hold
   * - ``slgcp_0/GATE``
     - +5.226
     - +0.634
     - +6.147
     - +0.238
   * - ``sdfrbp_0/D``
     - +5.435
     - +0.637
     - +6.247
     - +0.169
   * - ``sdfrbp_0/RESET_B``
     - +2.921
     - +3.036
     - +5.302
     - +1.066

The long branch to the cluster doubles the load of ``load_ack`` (0.04 to
0.08 pF in the layout tool's extraction), and its slew at the slow corner
rises from 0.25 to 0.53 ns there. Electrical passed, and the layout tool's
worst setup through the net went from +5.28 to +4.99 ns.

The bench ``load_flag_tb`` writes ``LOAD`` in line 2 and reads ``STATUS`` in
the middle of every line. The flag must equal "``LOAD_DONE`` seen and no
``UPDATE`` since". It passed on the patched RTL (``make spare-trial-sim-rtl``)
and on the trial netlist (``make spare-trial-sim``), and failed on the start
netlist, whose spare flip-flop has its data pin tied low
(``make spare-trial-sim-fault``)::

   load flag: line 3, STATUS[1:0] 10, flag 1
   load flag: line 75, STATUS[1:0] 01, flag 0
   load flag: 76 lines, flag high in 72, 0 mismatches
   LOAD FLAG PASS

   LOAD FLAG MISMATCH: line 3: flag 0 with LOAD_DONE 1 and UPDATE 0
   Load flag check failed on the start netlist, as it should

Frozen check on a moved cell
----------------------------

``make spare-trial-moved`` writes the trial layout with one unused spare gate
(``spare_open39_nand2_1``) moved one site east, and the run spare-trial-3 gave
it to the same configuration with ``-D trial=build/rfe-spare-trial-moved
--only frozen``. The check failed, as it should::

   FAIL  frozen       5 of 7 items passed, 60 s
   fail base_layers: 2 changes: spare_open39_nand2_1 (sg13g2_nand2_1 gone from 870.24 1130.22 MX),
       spare_open39_nand2_1 (sg13g2_nand2_1 new at 870.72 1130.22 MX)
   fail placement: 1 changes: spare_open39_nand2_1 (was 870.24 1130.22 MX, is 870.72 1130.22 MX)

DRC and LVS
-----------

The run spare-trial-2 (``--only drc,lvs``) checked the trial's GDS. It ran
before the trial's configuration took the release's ``[decks] extra_rules =
false``, so its DRC ran the kit's extra rule set too, 862 rules in all::

   PASS  lvs          10 of 10 items passed, 448 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1711 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

   deck: ran 862 KLayout rules; drc_violations 0

The DEF that these runs checked was written again by ``make spare-trial`` from
the final script and is the same to the bit.

What was not checked
--------------------

Equivalence was not run. The flag has no reader in the RTL, so synthesis of
the patched RTL drops it and an equivalence run would not compare it. The
load flag bench checks it on the netlist instead. The checks left out of the
``--only`` lists (structure, crossings, antenna, placement, grid, power, IR
drop, the bench, mutants and the netlist simulation of the sign-off) were not
run on the trial layout. The moved variant has no GDS and was given to the
frozen check alone. The flag is not in ``doc/interface.rst``, since it is not
part of the release.

On the release 3.0 base
-----------------------

The trial runs again on the release 3.0 layout, now in its own sign-off
configuration with ``equiv`` and ``rtl`` against the synthesis of its patched
copy (``make spare-trial-synth spare-trial-design``). The flag still has no
reader, so that synthesis equals the release's, and the two checks show that
the trial leaves the block's function as it was; the load-flag bench remains
the check of the flag itself.

In the record run signoff-21 the trial's sign-off failed one check::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer5515/Y 9 (at most 8)

The flag took its reset from the net of the window clear's own flip-flop,
which on this layout already drove eight pins. The script now walks that
reset buffer tree and takes the nearest net with fewer than eight loads
(``net8082``). On the layout of signoff-21 electrical, ``equiv``, ``rtl``,
``frozen``, slack, routing and placement then passed (trial-check-1), the
load-flag bench passed, and the whole trial configuration was recorded again
(signoff-21b, SIGNOFF PASS, 30 passed). The trial uses ``spare_open39``'s ``nor2_0``, ``inv_0``,
``slgcp_0`` and ``sdfrbp_0`` and reroutes 9 nets; the spare-field report with
that list passes and fails with the last cell left out.
