Release 1.1
===========

Release 1.1 adds clock gates to release 1.0 for a lower power on the
workload, with the function, the timing targets and the outline unchanged
(run records, power recovery). It rests on two whole runs of ``make
signoff``, each from an empty build folder:

* signoff-8, ``SIGNOFF_ARGS=--record make signoff`` on commit d928377. It
  wrote ``runs/signoff.csv``, committed in e8e72bc with the goal that holds
  the workload power at 31.1 mW at most.
* signoff-9, ``SIGNOFF_ARGS=--release make signoff`` on commit e8e72bc, the
  release. The layout flow rebuilt the final DEF of signoff-8 to the bit
  (SHA-256 ``2e7a47f3...``), and the sign-off run took 23 minutes.

The verdict of the release run::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

``record`` passed, with all 18 figures within 2% of signoff-8's, and
``goals`` with the power goal among its 7 items. signoff-8 gave the same
verdict with 29 passed and ``record`` not applicable, because it wrote the
record.

Report lines
------------

From the release run::

   PASS  bench        15 of 15 items passed, 179 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 219 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 419 s
   PASS  gatesim      22 of 22 items passed, 691 s
   PASS  power        4 of 4 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 1153 s
           note: not a full proof: 128 of 29393 compare points rest on 20000 random cycles ...
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  lvs          10 of 10 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1384 s
           note: survivor 10 (all): rtl/sram_512x64.sv:17: u_front_correction.u_sram.enable stuck at 1 ...
           note: survivor 11 (all): rtl/clock_gate.sv:18: u_back_stitcher.g_block[0].u_block_gate.clk inverted at pin CLK of u_front_profile.u_counts_gate.u_cell
           note: survivor 95 (control): rtl/resampler.sv:74: u_front_resampler.start_line[0] stuck at 0 ...
           note: survivor 104 (control): rtl/resampler.sv:129: u_back_resampler.window_tail stuck at 1 ...
           note: survivor 110 (control): rtl/line_delay.sv:256: u_line_delay.write_word is never reset
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The figures of the report: power 31.04 mW on the workload (internal 24.34,
switching 6.69, leakage 0.01; sequential 13.30, clock 5.84, SRAMs 8.56,
combinational 3.34), setup slack +0.639 ns and hold slack +0.079 ns, IR drop
0.034% on ``VDD`` and 0.049% on ``VSS`` fed from the TopMetal2 straps, 34,705
cells after synthesis.

The project's own checks of the same ``make signoff``::

   === four-state simulation of the RTL: pass (0 s)
   endlag: 21 of 24 seeds pass
   converge: 24 of 24 seeds pass
   silhouette: 24 of 24 seeds pass
   residual: 24 of 24 seeds pass
   === line-loop runs over 24 more seeds: open, listed in signoff/pending
   === scan shift through every chain of the routed netlist: pass (3 s)
   Longest 2.845 ns (front resampler select), shortest 2.417 ns (back stitcher output)
   Spread 0.428 ns, within 2.000 ns
   Flip-flop fanout, build/rfe/eco/rfe.odb: 9113 flip-flops, 9491 outputs, limit 24 loads
       24  u_line_delay.write_select[0]$_DFF_PP0_/Q
   Floorplan check: passed

The rtl check proves all but 128 of 29,393 compare points (the correction
units' upper product bits), which rest on 20,000 random cycles, as in
release 1.0. The survivors of the mutant check are described in the
verification plan (Results).
