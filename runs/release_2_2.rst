Release 2.2
===========

Release 2.2 is release 2.1's layout with the early-start event and ``ID``
0x52464502, made in metal only from 17 spare cells (run records, early-start
change in spare cells). The RTL, the flow and ``signoff/rfe.toml`` are
release 2.1's, and ``make signoff`` rebuilds release 2.1 and then the change,
and runs both sign-off configurations and the project's own checks on both.

signoff-18 (``SIGNOFF_ARGS=--record make signoff`` on commit bf23025) passed,
but the two ECO scripts' shared steps then moved into ``eco/metal_only.tcl``
(the same final DEF of each change), so the record was made again on the new
last code commit:

* signoff-19, ``SIGNOFF_ARGS=--record make signoff`` on commit 4c29b7c from an
  empty build folder. It wrote the change's rows of ``runs/signoff.csv``,
  committed in 3288a5d.
* signoff-20, ``SIGNOFF_ARGS=--release make signoff`` on commit 3288a5d, the
  release, from an empty build folder. Between the two commits only
  documents, run records and the README picture changed.

Both runs rebuilt release 2.1's final DEF to the bit (SHA-256
``e91dce57...``) and the change's final DEF of start-early-5
(``52c27c72...``). The verdicts of the release run::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfe_start_early: 31 passed; not applicable: rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

``record`` passed with 18 of 18 figures in each, and ``goals`` with 7 of 7 and
11 of 11. signoff-19 gave SIGNOFF PASS with 29 and 30 passed and ``record``
not applicable. The extra rules ran on the change's GDS on their own,
drc-extra-5 with ``signoff/rfe_extra.toml`` on a folder holding the change's
DEF and GDS, and drc-extra-6 with ``signoff/rfe_start_early_extra.toml``: 862
rules, no marker, in 1,261 and 1,619 s.

Report lines
------------

From the change's configuration in the release run::

   PASS  bench        15 of 15 items passed, 99 s
   PASS  slack        42 of 42 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  frozen       5 of 5 items passed, 213 s
   PASS  power        4 of 4 items passed, 491 s
   PASS  lvs          10 of 10 items passed, 601 s
   PASS  rtl          7 of 7 items passed, 630 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=2400 bench_latency_cycles=18 bench_update_cycles=211 synth_cells=34780
     power_mw=37.366 period_ns=6.944 setup_slack_ns=0.28368 hold_slack_ns=0.082488 timed_endpoints=50474

The mutant check's survivors on the patched RTL, in both runs::

   survivor 10 (all): rtl/sram_512x64.sv:17: u_front_correction.u_sram.enable stuck at 1
   survivor 11 (all): rtl/line_timer.sv:79: u_line_timer.start_early_toggle is never reset
   survivor 12 (all): rtl/clock_gate.sv:20: u_back_stitcher.g_block[0].u_block_gate.clk inverted at pin CLK of u_front_profile.u_counts_gate.u_cell
   survivor 96 (control): rtl/resampler.sv:74: u_front_resampler.start_line[0] stuck at 0
   survivor 104 (control): rtl/resampler.sv:129: u_back_resampler.window_tail stuck at 1
   survivor 110 (control): rtl/line_delay.sv:256: u_line_delay.write_word is never reset

The project's own checks of the change after its sign-off run in the release
run::

   === four-state simulation of the change's RTL: pass (0 s)
   === scan shift through every chain of the change's netlist: pass (1 s)
   === pixel-path stage spread of the change, with extracted parasitics: pass (2 s)
   === flip-flop fanout of the change: pass (0 s)
   === spare field of the change against the placement stage's list and the change's used cells: pass (1 s)
   === clock gate and SRAM activity of the change's final netlist, with the gates that it opened: pass (38 s)
   16 passed, 1 open, 0 failed

The open check is the line-loop seeds of release 2.1, listed in
``signoff/pending``.

Figures against release 2.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 2.1 (signoff-16)
     - release 2.2 (signoff-19)
   * - setup at the slow corner
     - +0.284 ns
     - +0.284 ns
   * - pixel inputs, setup and hold
     - +0.290 and +0.105 ns
     - +0.290 and +0.105 ns
   * - hold at the fast corner
     - +0.082 ns
     - +0.082 ns
   * - workload power, clock tree and gates
     - 37.33 mW, 7.38 mW
     - 37.37 mW, 7.48 mW
   * - stage spread, most loads on a flip-flop
     - 0.648 ns, 24
     - 0.648 ns, 24
   * - static IR drop, worst rail
     - 0.043%
     - 0.043%
   * - cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 0, 0, 0, 0; 37
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - bench runs' time
     - 23 s
     - 30 s (39 s in signoff-20, beside other runs)

The extra rules ran on the change's GDS in drc-extra-5 (862 rules, no marker).
The change's hand-off views passed ``make views-check-start-early`` (views-3),
with the LEF of release 2.1. Release 2.2 was not timed at 120 MHz.
