Release 1.2
===========

Release 1.2 keeps the RTL, the flow and the layout of release 1.1. It adds
the activity check of every clock gate and SRAM enable, a faster testbench
with the same stimulus and checks, the stated reason for the clock gates'
reset term and the sign-off DRC run with the kit's extra rules (run records,
bench run time, reset term of the clock gates and extra DRC rules of the
kit). It rests on two whole runs of ``make signoff``, each from an empty
build folder:

* signoff-10, ``SIGNOFF_ARGS=--record make signoff`` on commit 7f3cbfe. It
  wrote ``runs/signoff.csv``, committed in 680e245, in which only the power
  moved, from 31.0375 to 31.0374 mW.
* signoff-11, ``SIGNOFF_ARGS=--release make signoff`` on commit 680e245, the
  release. Between the two commits only documents and run records changed.

Both runs rebuilt the final DEF of release 1.1 to the bit (SHA-256
``2e7a47f3...``). The verdict of the release run::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

``record`` passed with all 18 figures within 2% of signoff-10's, and
``goals`` with the power goal among its 7 items. signoff-10 gave the same
verdict with 29 passed and ``record`` not applicable. The extra rules were
run on their own (drc-extra-1, 862 rules, no marker).

Report lines
------------

From the release run::

   PASS  bench        15 of 15 items passed, 234 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 242 s
   PASS  slack        42 of 42 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 419 s
   PASS  power        4 of 4 items passed, 724 s
   PASS  gatesim      22 of 22 items passed, 804 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1000 s
           note: not a full proof: 128 of 29393 compare points rest on 20000 random cycles ...
   PASS  lvs          10 of 10 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1156 s
           note: survivor 10 (all): rtl/sram_512x64.sv:17: u_front_correction.u_sram.enable stuck at 1 ...
           note: survivor 11 (all): rtl/clock_gate.sv:20: u_back_stitcher.g_block[0].u_block_gate.clk inverted at pin CLK of u_front_profile.u_counts_gate.u_cell
           note: survivor 95 (control): rtl/resampler.sv:74: u_front_resampler.start_line[0] stuck at 0 ...
           note: survivor 104 (control): rtl/resampler.sv:129: u_back_resampler.window_tail stuck at 1 ...
           note: survivor 110 (control): rtl/line_delay.sv:256: u_line_delay.write_word is never reset
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The figures of the report are those of release 1.1: power 31.04 mW on the
workload (internal 24.34, switching 6.69, leakage 0.01; sequential 13.30,
clock 5.84, SRAMs 8.56, combinational 3.34), setup slack +0.639 ns and hold
slack +0.079 ns, IR drop 0.03% on ``VDD`` and 0.05% on ``VSS`` (0.58 mV) fed
from the TopMetal2 straps, 34,705 cells after synthesis, line coverage 99.9%
and branch coverage 99.2%.

The project's own checks of the same ``make signoff``::

   === four-state simulation of the RTL: pass (0 s)
   === clock gate and SRAM activity of the RTL and of the final netlist: pass (53 s)
   endlag: 21 of 24 seeds pass
   converge: 24 of 24 seeds pass
   silhouette: 24 of 24 seeds pass
   residual: 24 of 24 seeds pass
   === line-loop runs over 24 more seeds: open, listed in signoff/pending
   Longest 2.845 ns (front resampler select), shortest 2.417 ns (back stitcher output)
   Spread 0.428 ns, within 2.000 ns
   Flip-flop fanout, build/rfe/eco/rfe.odb: 9113 flip-flops, 9491 outputs, limit 24 loads
       24  u_line_delay.write_select[0]$_DFF_PP0_/Q
   Floorplan check: passed
   7 passed, 1 open, 0 failed

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (signoff-9)
     - release 1.2 (signoff-11)
   * - mutants caught by the sign-off, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - survivors that fail an own check
     - none of 5
     - 4 of 5 (activity check)
   * - bench runs' time together, in the whole run
     - 62 s
     - 61 s
   * - bench runs' time, one commit, before and after the testbench change
     - 65.8 s
     - 58.0 s
   * - DRC rules run on the release GDS
     - 590
     - 590, and 862 with the extra rules (drc-extra-1)

The sign-off's bench figure in a whole run depends on the checks beside it,
so the two whole runs differ by less than the testbench change gained. The
CI run on a clean clone of 680e245 (``.ci/run`` with an empty ``HOME``)
passed its 12 checks in 14 min 50 s, with the bench's runs taking 55 s.

Repeat of the release run
-------------------------

signoff-12 repeated the release run on commit 680e245 from a clean clone and
an empty build folder, on another machine of 15 cores, on 2026-12-21. It took
24 min and rebuilt the final DEF of release 1.1 to the bit again (SHA-256
``2e7a47f3...``)::

   SIGNOFF PASS rfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  bench        15 of 15 items passed, 149 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 842 s
   PASS  record       18 of 18 items passed, 0 s

The clone lies outside the project's folder, where no lock can be compared,
so ``lock`` was not applicable; the copied limits in ``signoff/`` were read as
in every run. Every figure equals signoff-11's (power 31.037 mW, setup
+0.639 ns, hold +0.079 ns, 34,705 cells, the same five survivors), and the
project's own checks gave 7 passed and the line-loop seeds open, as before.
The extra rules ran on its GDS with no marker (drc-extra-2, 1,835 s).

On that machine the bench's eleven runs took 43 s together inside the whole
run, 46 s in the CI run on a clean clone of 68018ba beside signoff-12, and
29.7 s and 36.9 s in two runs of ``--only lock,design,bench`` beside
drc-extra-2 alone (bench-time-repeat-1 and -2, the sum of Verilator's CPU
time over the eleven runs). The 40 s is met there only while the machine is
not loaded by the sign-off's other checks.
