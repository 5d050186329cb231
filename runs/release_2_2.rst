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
  empty build folder. It wrote the change's rows of ``runs/signoff.csv``.

It rebuilt release 2.1's final DEF to the bit (SHA-256 ``e91dce57...``) and
the change's final DEF of start-early-5 (``52c27c72...``). The verdicts::

   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rfe_start_early: 30 passed; not applicable: rebuilt, levels, faults, record

Report lines
------------

From the change's configuration in signoff-19::

   PASS  frozen       5 of 5 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  gatesim      22 of 22 items passed, 400 s
   PASS  rtl          7 of 7 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: bench_line_cycles=2400 bench_latency_cycles=18 bench_update_cycles=211 synth_cells=34780
     power_mw=37.366 period_ns=6.944 setup_slack_ns=0.28368 hold_slack_ns=0.082488 timed_endpoints=50474

The mutant check's survivors on the patched RTL::

   survivor 10 (all): rtl/sram_512x64.sv:17: u_front_correction.u_sram.enable stuck at 1
   survivor 11 (all): rtl/line_timer.sv:79: u_line_timer.start_early_toggle is never reset
   survivor 12 (all): rtl/clock_gate.sv:20: u_back_stitcher.g_block[0].u_block_gate.clk inverted at pin CLK of u_front_profile.u_counts_gate.u_cell
   survivor 96 (control): rtl/resampler.sv:74: u_front_resampler.start_line[0] stuck at 0
   survivor 104 (control): rtl/resampler.sv:129: u_back_resampler.window_tail stuck at 1
   survivor 110 (control): rtl/line_delay.sv:256: u_line_delay.write_word is never reset

The project's own checks of the change after its sign-off run::

   === four-state simulation of the change's RTL: pass (0 s)
   === scan shift through every chain of the change's netlist: pass (2 s)
   === pixel-path stage spread of the change, with extracted parasitics: pass (2 s)
   === flip-flop fanout of the change: pass (0 s)
   === spare field of the change against the placement stage's list and the change's used cells: pass (1 s)
   === clock gate and SRAM activity of the change's final netlist, with the gates that it opened: pass (48 s)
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
     - 30 s

The extra rules ran on the change's GDS in drc-extra-5 (862 rules, no marker).
The change's hand-off views passed ``make views-check-start-early`` (views-3),
with the LEF of release 2.1. Release 2.2 was not timed at 120 MHz.
