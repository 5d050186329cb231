Release 3.0
===========

Release 3.0 is a new base on release 2.2's outline and pins: the early-start
event in the RTL, the core reset stretched and seen whole by the AXI domain,
the spare clock gates on branches of their own and the input registers'
clock arrival a target of the tree step. ``make signoff`` builds the block
and the trial change in spare cells and runs both sign-off configurations
with the project's own checks.

* signoff-21, ``SIGNOFF_ARGS=--record make signoff`` on commit a12194d from
  an empty build folder. It wrote the rows of ``runs/signoff.csv`` for
  ``rfe``. The trial change failed its fanout check there (run records, trial
  change in spare cells, on the release 3.0 base).
* signoff-21b, ``signoff run signoff/rfe_spare_trial.toml --record`` on
  commit 3c63e7f, the last commit that changed code, on signoff-21's build
  with the trial made again by the mended script. It wrote the trial's rows.
  Commit 3c63e7f changed only ``eco/spare_trial.tcl`` against a12194d, so
  the release layout of signoff-21 stands.
* signoff-22, ``SIGNOFF_ARGS=--release make signoff`` on the release commit
  641247a, from an empty build folder. Between 3c63e7f and the release commit
  only documents, run records, the sign-off record and the README picture
  changed. Both configurations gave SIGNOFF PASS with the record and goals
  met, and the project's own checks passed but the listed line-loop seeds.
  The machine it ran on was then replaced, and its log went with it; its
  total time was not written down.
* signoff-23, the same release run on the same commit from an empty build
  folder on the new machine, with the same tool versions: the same verdicts,
  the final DEF SHA-256 ``07401ecb...`` again, the same figures as
  signoff-21 (setup +0.228 ns, hold +0.072 ns, 37.47 mW, IR 0.042%, mutants
  27 of 30 and 17 of 20, coverage 99.86% and 98.88%, latency 18, update 211
  to 212), the bench's eleven runs 31.7 s together, and 15 own checks passed,
  1 open (the line-loop seeds), 0 failed, in 34 min 58 s.

Two record runs before signoff-21 were stopped: one on commit 9a48537 when
the view check's tolerance and the clock report's fault changed, and one on
commit b8bb7dd when the comparison of the LEF with release 2.2's showed 140
signal pins moved (run records, spare clocks and input hold, pin places).
A whole run of layout-trial-30 in a scratch build (pre-1) had passed every
check but ``record``, whose excepted endpoints rose from 10 to 12 with the
reset stretch's paths.

Verdicts of signoff-21::

   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rfe_spare_trial (not signed off): 29 passed; failed: electrical

and of signoff-21b::

   SIGNOFF PASS rfe_spare_trial: 30 passed; not applicable: rebuilt, levels, faults, record

and of the release runs signoff-22 and signoff-23::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rfe_spare_trial: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` 18 of 18 and ``goals`` 7 of 7 in each.

Final DEF SHA-256 ``07401ecb...`` (the same as layout-trial-32's). The extra
rules ran on its GDS on their own (drc-extra-7, ``signoff/rfe_extra.toml
--only drc`` on a folder holding the DEF and GDS): 862 rules, no marker, in 1,502 s.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 2.2 (signoff-19)
     - release 3.0 (signoff-21)
   * - setup / hold WNS
     - +0.284 / +0.082 ns
     - +0.228 / +0.072 ns
   * - pixel inputs, setup / hold
     - +0.290 / +0.105 ns
     - +0.228 / +0.159 ns
   * - pixel inputs after the tree and after the ECO, project's report
     - +0.262 / +0.130, +0.273 / +0.139 ns
     - +0.210 / +0.142, +0.252 / +0.173 ns
   * - workload power, clock tree and gates
     - 37.37 mW, 7.48 mW
     - 37.47 mW, 6.72 mW (sign-off's clock count 7.31 mW)
   * - worst clock slew, typical
     - 138 ps
     - 85 ps
   * - spare gate clock net, longest
     - 526 um
     - 10 um
   * - cells after synthesis, flip-flops
     - 34,780, 9,178 (the change's copy)
     - 34,707, 9,182
   * - stage spread, loads on one flip-flop
     - 0.648 ns, 24
     - 0.639 ns, 24
   * - static IR drop
     - 0.043%
     - 0.042%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.9%, 99.2%
     - 99.9%, 98.9%
   * - bench runs' time
     - 30 s
     - 28 s
   * - global route, gcell edges over the reserve (after repair)
     - 0
     - 36 (39)

The project's own checks in signoff-21: four-state, activity of the RTL and
the final netlist, correlator sums, scan shift through every chain, stage
spread, fanout, spare field and floorplan pass; the line-loop seeds fail as
listed in ``signoff/pending``. For the trial change: the load-flag bench on
the trial netlist, its failure on the release netlist, the spare field with
the trial's used cells and its failure with one left out, and the activity
check's failure with a closed gate named as opened.

Trial change
------------

The trial (``eco/spare_trial.tcl``) wires a load flag from ``spare_open39``'s
gate, one flip-flop, a ``nor2`` and an ``inv`` on the routed release layout,
rerouting 9 nets with no cell added, removed or moved. Its sign-off
configuration compares the layout with the synthesis of the patched copy:
``equiv``, ``rtl`` and ``frozen`` (base layers, placement, clock
tree, ports, pins, pin order, outline) pass, no cell is added, removed,
resized or moved, and the trial's slack equals the release's to the
picosecond (setup +0.228 ns, hold +0.072 ns, 37.47 mW).

Not run
-------

Release 3.0 was timed at 120 MHz only for setup and power (timing-120-3). No
density fill was added.

Sign-off after release 3.0
--------------------------

The main line after release 3.0 changes the line timer (the estimate start
at ``LAGS`` 7 and 9), the bench, the project's checks and the documents. Its
``LAGS`` 5 netlist is release 3.0's (equiv-lags-1), so every run below
rebuilt the release 3.0 layout from an empty build folder, with the final DEF
``07401ecb...`` of signoff-21 and signoff-23.

pre-2 (``make signoff`` on commit 206e4b7 in a clean clone) gave SIGNOFF PASS
for the block (29 passed) and the trial change (30 passed), with the
project's own checks 15 passed and the named line-loop misses open.

signoff-24 (``SIGNOFF_ARGS=--release make signoff`` on commit f52f4d5 in a
clean clone, 38 min 45 s) gave SIGNOFF PASS for the block (29 passed, record
18 of 18, goals 7 of 7) and for the trial change (30 passed). The lock check
was not applicable there, because a clone outside the project's work tree
has no lock folder beside it. Its bench took 45 s against the 40 s budget,
which the sign-off notes without failing. Bench-only runs on the idle
machine then took 35 s on f52f4d5 (bench-time-1) and 47 s on 206e4b7
(bench-time-2), so the figure follows the machine more than the change.

signoff-25 (the same on commit f52f4d5 in the work tree, 34 min 31 s) gave
SIGNOFF PASS for the block (30 passed with the lock, record 18 of 18, goals
7 of 7) and for the trial change (31 passed, record 18 of 18, goals 7 of 7):
setup +0.228 ns, hold +0.072 ns, 37.47 mW, coverage 99.86% and 98.88%,
mutants 27 of 30 and 17 of 20, bench 31.5 s. The project's own checks gave
15 passed, 1 open (the line-loop misses that ``signoff/pending`` names) and 0
failed.
