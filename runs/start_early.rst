Early-start change in spare cells
=================================

Release 2.2 adds the early-start event (``STATUS[3]``) and steps ``ID`` to
0x52464502 in metal only on release 2.1's routed layout. The script
``eco/start_early.tcl`` runs on the ECO stage's database of the rebuilt
release layout, whose final DEF ``make base-check`` compares with release
2.1's SHA-256 (e91dce57...). The patch ``eco/start_early.patch`` makes the
RTL and bench of the change in a copy, and the copy's synthesis (34,780 cells,
9,178 registers, against 34,512 and 9,173 of the release's) is the netlist
that ``equiv`` compares with. Each trial below ran the script on the same
database with 4 threads.

Trials
------

start-early-1 took the early term's line start from a buffered copy near the
line timer, which then drove 9 loads against the kit's limit of 8 (two fanout
misses in the stage report). start-early-2 took it from the inverter that
feeds that buffer (4 loads) and routed clean, with the block's slack
unchanged. ``equiv`` and ``rtl`` then failed (build/eco_try configuration,
``--only equiv,rtl``)::

    fail registers: 3 of 9173 registers' next states differ from the synthesised netlist:
        u_axi_registers.s_axi_rdata[0], u_axi_registers.s_axi_rdata[1], u_axi_registers.status[3]
    note: 5 registers of the synthesised netlist have no partner: u_axi_registers.toggle_stage1[3], ...
    note: 5 registers of the final netlist have no partner: spare_open21_sdfrbp_0, ...

Two causes were found with a random comparison of next-state functions in
both netlists. First, the version term sat at the read-data flip-flops, qualified by the
decode state, a read, the register space and register index 0. The register
file keeps copies of the index, one for the local registers and one for the
core's, and where the copies differ (never in operation, but the checks
compare every state) the RTL reads a core register's bit or answers SLVERR,
so the term differed from the RTL in 9 and 14 of 8,192 biased samples. The
term was moved to where synthesis joins the ``ID`` register to the other local
registers: the ``a21oi_1`` that takes register index 0 into bit 0 has that
input moved to a tie-low net, and the ``a221oi_1`` of bit 1 takes one of its
terms through a spare ``mux2_1`` that adds index 0. Second, ``idle`` was taken
from the register's output, which synthesis keeps inverted because ``idle``
resets high. The two core flip-flops then differed in 1,043 and 2,046 of
16,384 samples, and neither they nor the three stages behind them could be
paired.

start-early-3 (version term moved, flip-flops renamed with their register's
name before the spare name) passed ``frozen`` and still left ``status[3]``
unpaired. start-early-4 took ``idle`` from the inverter on the register's
output and named the flip-flops as synthesis names their registers:
``frozen``, ``equiv`` and ``rtl`` passed, but the frozen figures counted each
renamed cell as removed and added (``cells_added`` 5, ``cells_removed`` 5,
against goals of 0). start-early-5 keeps the spare names: ``equiv`` pairs the
five flip-flops with their registers by their logic, and every check passes
with no cell added, removed, resized or moved.

The change
----------

start-early-5 uses 17 spare cells in four clusters and moves three
functional pins (specification, late change in metal only). The script
routes 33 nets again on Metal1 to Metal5 with no violation; the sign-off
counts 37 nets rerouted. Its final DEF has SHA-256 52c27c72...; a second run
gave the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 11 11 11 11

   * - endpoint
     - from
     - setup slow
     - hold fast
     - setup shift
     - hold shift
   * - toggle (``spare_open23_sdfrbp_0``)
     - ``u_front_input.port_start``
     - +3.530
     - +0.270
     - +36.586
     - +0.270
   * - last value (``spare_open23_sdfrbp_1``)
     - ``u_front_input.port_start``
     - +3.995
     - +0.503
     - +37.051
     - +0.503
   * - stage 1 (``spare_open21_sdfrbp_0``)
     - the toggle, ``clk`` to ``aclk``
     - +5.422
     - +0.188
     - +38.478
     - +0.188
   * - stage 2 (``spare_open21_sdfrbp_1``)
     - stage 1
     - +12.946
     - +0.167
     - +39.059
     - +0.167
   * - stage 3 (``spare_open27_sdfrbp_0``)
     - stage 2
     - +12.291
     - +0.287
     - +38.403
     - +0.287
   * - ``status[3]``
     - the register file
     - +8.416
     - +0.422
     - +17.019
     - +0.422
   * - ``s_axi_rdata[0]``
     - the memory read data
     - +2.879
     - +0.164
     - +14.463
     - +0.164
   * - ``s_axi_rdata[1]``
     - the memory read data
     - +3.251
     - +0.195
     - +14.629
     - +0.195

The slacks are in ns, from the script's report on the extracted wires
(``start_early.rpt``); setup takes the worst path to the endpoint, hold the
shortest. Stage 2 takes stage 1's output within one cluster, with +0.167 ns
of hold at the fast corner, so no hold fix was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (signoff-16)
     - change (change-signoff-1)
   * - setup, slow corner
     - +0.284 ns
     - +0.284 ns
   * - hold, fast corner
     - +0.082 ns
     - +0.082 ns
   * - workload power
     - 37.33 mW
     - 37.37 mW
   * - clock tree and gates
     - 7.38 mW
     - 7.48 mW
   * - typical clock slew
     - 138 ps
     - 138 ps
   * - static IR drop
     - 0.043%
     - 0.043%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - bench cycles of the eleven runs
     - 5,711,402
     - 5,822,297

change-signoff-1 is ``signoff run signoff/rfe_start_early.toml`` on
start-early-5 in a working build: 30 passed, and the run record missing, which
the record run writes. The three opened spare gates pass every edge of their
clocks and add 0.10 mW of clock power. The mutant check draws over the
patched RTL, so its numbering differs from release 2.1's. Survivors 10, 12,
96 and 104 are release 2.1's survivors 10, 11, 96 and 104, and the activity
check fails on each of them (activity-mutants-3, ``make activity-mutants``
on the mutated netlist of change-signoff-1). Survivor 110 is unchanged.
Survivor 11 is new: the toggle without its reset, which the core reset view
hides for every reset of the stated width, and the activity check passes on
it too (verification plan, early-start change).

drc-extra-5 ran the sign-off's DRC with the kit's extra rules
(``signoff/rfe_extra.toml --only drc`` on a build folder holding the change's
DEF and GDS): 862 rules, no marker, 1,261 s. views-3 wrote the change's
hand-off views (``make views-start-early``) and checked them
(``make views-check-start-early``): View check passed, and the LEF is the
release 2.1 LEF byte for byte.

Not run: a trial of hold fixes, since no path of the change needed one.
