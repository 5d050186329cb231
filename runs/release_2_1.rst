Release 2.1
===========

Release 2.1 keeps the RTL, the clocks and the outline of release 2.0. It
adds the spare field, the designed input register placement, the bench scene
that catches survivor 91 and the trial change in spare cells (run records,
spare cell field, pixel input registers and trial change in spare cells). It
rests on two whole runs of ``make signoff``, each from an empty build folder:

* signoff-16, ``SIGNOFF_ARGS=--record make signoff`` on commit c9ca177, the
  last commit that changed code. It wrote ``runs/signoff.csv``, committed in
  b0b80b0.
* signoff-17, ``SIGNOFF_ARGS=--release make signoff`` on commit b0b80b0, the
  release. Between the two commits only documents and run records changed.

Both runs built the final DEF of layout-trial-19 to the bit (SHA-256
``e91dce57...``). The verdict of the release run::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

``record`` passed with all 18 figures, and ``goals`` with the power goal of
38.0 mW among its 7 items. signoff-16 gave SIGNOFF PASS with 29 passed and
``record`` not applicable. The extra rules ran on their own on a GDS of the
same cells and shapes (drc-extra-4, 862 rules, no marker, 1,536 s).

Report lines
------------

From the release run::

   PASS  bench        15 of 15 items passed, 98 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        42 of 42 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 191 s
   PASS  power        4 of 4 items passed, 357 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  lvs          10 of 10 items passed, 548 s
   PASS  drc          3 of 3 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 657 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=2400 bench_latency_cycles=18 bench_update_cycles=211 synth_cells=34506
     power_mw=37.325 period_ns=6.944 setup_slack_ns=0.28368 hold_slack_ns=0.082492 timed_endpoints=50466

The mutant check's survivors in both runs::

   survivor 10 (all): rtl/sram_512x64.sv:17: u_front_correction.u_sram.enable stuck at 1
   survivor 11 (all): rtl/clock_gate.sv:20: u_back_stitcher.g_block[0].u_block_gate.clk inverted at pin CLK of u_front_profile.u_counts_gate.u_cell
   survivor 96 (control): rtl/resampler.sv:74: u_front_resampler.start_line[0] stuck at 0
   survivor 104 (control): rtl/resampler.sv:129: u_back_resampler.window_tail stuck at 1
   survivor 110 (control): rtl/line_delay.sv:256: u_line_delay.write_word is never reset

The project's own checks after the release run::

   === clock gate and SRAM activity of the RTL and of the final netlist: pass (42 s)
   === line-loop runs over 24 more seeds: open, listed in signoff/pending
   === pixel-path stage spread, routed with extracted parasitics: pass (2 s)
   === flip-flop fanout, routed: pass (1 s)
   === spare field of the routed layout against the placement stage's list: pass (0 s)
   9 passed, 1 open, 0 failed

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 2.0 (signoff-14)
     - release 2.1 (signoff-16)
   * - setup at the slow corner, worst path
     - +0.206 ns, pixel inputs
     - +0.284 ns
   * - pixel inputs, setup and hold
     - +0.2065 and +0.1240 ns
     - +0.290 and +0.105 ns
   * - hold at the fast corner
     - +0.088 ns
     - +0.082 ns
   * - workload power, clock tree and gates
     - 37.35 mW, 6.90 mW
     - 37.33 mW, 7.38 mW
   * - clock buffers, ``clk`` and ``aclk``
     - 1,821 and 105
     - 1,784 and 99
   * - flip-flops, clock gate cells
     - 9,173, 95
     - 9,285, 148 (53 spare)
   * - stage spread
     - 0.466 ns
     - 0.648 ns
   * - static IR drop, worst rail
     - 0.040%
     - 0.043%
   * - mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - bench runs' time
     - 42 and 47 s
     - 23 and 30 s

Release 2.1 was not timed at 120 MHz. The hand-off views were written from
layout-trial-19, whose final DEF the release runs rebuilt, and ``make
views-check`` passed on them (views-2).
