Release history
===============

This document holds the releases of Thunderbird-RFE from 1.0 to 2.2, newest
first, each with what it changed and why, its commit and its release run.
The figures of every release against the targets of the specification, the
workload power by part and unit, and the run times of the flow follow them.
Check out a release's commit to build it.

Release 2.2
-----------

Release 2.2 is a late change of function, made in metal only from 17 spare
cells on the routed layout of release 2.1. ``STATUS[3]`` becomes
``START_EARLY``, set by a front line start accepted sooner than 2,250 cycles
after the one before, so that software can discard the lines around it and
the shortened estimation window. ``ID`` steps from 0x52464501 to 0x52464502.
The RTL, the flow and the sign-off configuration of release 2.1 stayed as
they were, so that ``make`` rebuilt its routed database to the bit. The RTL
and bench change was a patch (``eco/start_early.patch``) applied by ``make``
to a copy, and the script ``eco/start_early.tcl`` made the change on the
routed database (run records, early-start change in spare cells). Release
3.0 writes the change into the RTL, so the patch, the script and the change's
sign-off configurations are no longer on the main line.

Release 2.2 is commit 3288a5d. To rebuild it, check out that commit and run
``make signoff`` from an empty build folder: it rebuilds release 2.1's layout,
checks its final DEF against release 2.1's SHA-256, makes the change and runs
both sign-off configurations with the project's own checks. Its record run
signoff-19 (``SIGNOFF_ARGS=--record make signoff`` on commit 4c29b7c, the last
commit that changed code) and its release run signoff-20 (``--release`` on
3288a5d) gave SIGNOFF PASS for both configurations, release 2.1's (30 passed
in signoff-20, record 18 of 18) and the change's (31 passed, record 18 of 18,
goals 11 of 11: no cell added, removed, resized or moved), with the project's
own checks passing but the listed line-loop seeds. The extra rules ran on the
change's GDS on their own (drc-extra-6, 862 rules, no marker). CI passed on a
clean clone of 3288a5d (17 passed, 10 min 7 s).

Figures of release 2.2 (signoff-19): setup +0.284 ns, hold +0.082 ns, pixel
inputs +0.290 ns setup and +0.105 ns hold, 37.37 mW on the workload (clock
tree and gates 7.48 mW), stage spread 0.648 ns, 24 loads at most on one
flip-flop, static IR drop 0.043%, mutants 27 of 30 and 17 of 20, bench 30 s
(39 s in signoff-20 beside other runs). Its own paths: worst setup +3.53 ns,
worst hold +0.167 ns. Open in release 2.2: an ``rst_n`` pulse of one ``clk``
cycle could reach the core without the AXI domain's view and set ``STATUS``
bits, so its interface asked for four ``clk`` cycles of reset; the spare
clock gates on leaves up to 526 um away raised the typical clock slew to
138 ps; the pixel inputs' hold was +0.105 ns against the 0.10 ns margin.
Release 3.0 fixes all three at their cause.

Release 2.1
-----------

Release 2.1 is the base for changes in metal only once the block is in the
chip. It adds a field of spare cells, places the pixel input registers by
design, and makes the bench catch the last sign-off mutant that release 2.0
let survive. The RTL, the function, the cycle counts, the clocks of the
144 MHz grade, the port budgets and the outline are those of release 2.0.
What changed, and why (run records, spare cell field, pixel input registers
and trial change in spare cells):

* A spare field of 996 cells: 53 clusters on a grid of about 200 um over the
  standard-cell area, each with two scan flip-flops behind a clock gate of
  their own and ten small gates, and six small clusters inside the capture
  fences of the two line-bank channels. They are inserted after global
  placement, fixed in place, tied inactive and kept from every repair, and
  the spare flip-flops are stitched into the scan chains by location. No
  standard-cell row lies more than 149.2 um from a cluster.
* Balanced by the tree builder as sinks, the 53 spare clock gates took the
  clock tree and gates from 6.90 to 8.08 mW and the block to 38.42 mW, over
  its goal (layout-trial-13). They are now joined after the tree to leaf
  nets of their own clock with room for a load. Each gate's enable comes from
  its first flip-flop, whose input is tied low, since the timer takes a gate
  whose enable is tied low as constant in every mode and left the scan paths
  behind the spare flip-flops untimed (layout-trial-16).
* Each pixel input drives one delay cell at its pin, and its flip-flop is
  held 150 um away, so that hold at the fast corner keeps the flow's 0.10 ns
  margin and the rest goes to setup. No repair may change that path. The
  inputs' setup slack plus 2.5 times their hold slack is 0.552 ns, against
  0.5165 ns in release 2.0.
* The setup repair no longer rebuilds cones of logic, which took one
  flip-flop to 25 loads in layout-trial-18, over the 24 allowed. The layout
  has no rebuilt cell, and the other cells draw 0.3 mW less.
* The bench's ``axi_reset`` run has an edge at the first overlap gradient,
  and both strip-B delays start one pixel high, so that the fit reads every
  product of C[-2]. The sign-off's mutant check now catches survivor 91,
  with no run added.
* The spare-field report (``make spare-report``) lists each cluster with its
  place, clock and cells and fails on a spare cell that is missing, resized,
  moved or no longer tied. ``make spare-report-fault`` shows it failing. It
  runs in ``make signoff``, on the placed design in CI, and among the
  hand-off views. The activity check expects the spare gates of the routed
  netlist to stay closed.
* A trial change, ``make spare-trial``, wires a load flag from one cluster's
  clock gate, one spare flip-flop and two spare gates on the routed layout,
  in metal only, and ``signoff/rfe_spare_trial.toml`` judges it against the
  routed start with ``[frozen]`` and ``base_layers``. It is not part of the
  release.

Release 2.1 is commit b0b80b0. Its release run (``SIGNOFF_ARGS=--release
make signoff`` from an empty build folder, sign-off run signoff-17) gave::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

with ``record`` passing on all 18 figures and ``goals`` on all 7, the power
goal among them. It rebuilt to the bit the final DEF of the recorded whole run
signoff-16 (``SIGNOFF_ARGS=--record make signoff`` from an empty build folder
on commit c9ca177, SIGNOFF PASS, 29 passed, ``record`` not applicable), which
wrote ``runs/signoff.csv``, and of layout-trial-19. Between the two commits
only documents and run records changed. The project's own checks passed in
both, the line-loop seeds aside, and the figures of release 2.1 under Targets
by release come from them. The sign-off's DRC with the kit's extra rules found
no marker in 862 rules on a GDS of the same cells and shapes (drc-extra-4). CI
(``.ci/run`` with an empty HOME) passed on a clean clone of b0b80b0, 15
passed, in 8 min 3 s. The commits after b0b80b0 change documents and run
records only.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - spare field and trial change
     - plan
     - release 2.1
   * - open-area clusters, channel clusters
     - about 47 on a 200 um grid; one about every 200 um of channel
     - 53; 6, three in each channel, clear of the channel mouths
   * - spare cells
     - about 800
     - 996 (each open-area cluster needs four tie cells)
   * - farthest standard-cell row point from a cluster
     - not much more than 150 um
     - 149.2 um (``spare_field.rpt``)
   * - clusters on ``aclk``
     - those nearest the AXI registers
     - 3
   * - clock buffers, ``clk`` and ``aclk``; clock tree and gates
     - release 2.0: 1,821 and 105; 6.90 mW
     - 1,784 and 99; 7.38 mW
   * - trial change (spare-trial-6)
     - metal only, timing at 144 MHz in both modes
     - ``frozen`` passes with 0 cells added, removed, resized or moved and
       11 nets rerouted; slack, clocks, electrical and routing pass, the
       block's slack unchanged; the flag's own paths +0.173 ns hold and
       +5.517 ns setup; DRC and LVS pass on the trial's GDS (spare-trial-7)

What is closed in release 2.1: every sign-off check that applies to a block
of one level at 144 MHz, the frozen outline as a goal of the limits, the
workload power as a goal, every target in cycles, the pixel-path stage
spread with a margin of 1.35 ns, the static IR drop with a stated chip
feed (the integration notes give it), the port registers' clock designed into
the tree step and the input registers' place designed into the floorplan,
the SRAM read data nets under repair with their capture flip-flops held near
the pins, the spare field with its report, a trial change in metal only on
the routed layout, a check of every clock gate and SRAM enable against the
specification, the correlator carry check, and the hand-off views with their
checks.

What is open in release 2.1:

* The line loop. ``endlag`` ends at 178 against 176 on 3 of 24 more seeds,
  because the fit's truncated quotient leaves a one-LSB offset uncorrected in
  about half of the 64-line windows, against 0.7 to 1.1 LSB of window noise.
  Three fit changes were tried on the model and did no better (run records,
  line-loop estimator attempts). The row ``line-loop-seeds`` of
  ``signoff/pending`` holds it, unchanged by releases 2.0 and 2.1. The
  sign-off command reads no project row, so its verdict does not include it.
* The sign-off's mutant check leaves five survivors, 28 of 30 and 17 of 20. The
  activity check fails on four of them (run activity-mutants-2). The line
  delay's ``write_word`` without its reset survives every check, because the
  word is loaded with zero at the line start that begins every write, so no
  simulation can see it. The activity check reaches inside the design and
  cannot be one of the sign-off's bench runs.
* The bench's time follows the machine's load. Its eleven runs took 23 s
  together in signoff-16 and 30 s in signoff-17, within the 40 s that the
  bench should stay within, but 42 and 47 s in the runs of release 2.0. The
  simulation of the 95 clock gates takes most of the time (run records,
  bench run time).
* The clock tree builder's result turns on small changes of the placement,
  and with it the clock power by up to 1.4 mW. Release 2.1 meets the power
  goal by 0.67 mW, and a change to the placement can lose that margin
  unseen until the power check.
* The spare clock gates are joined to leaves up to 526 um away, since most
  leaves of the tree lie behind functional gates, which a spare may not
  share. Their clock wire (8.6 mm) raises the clock slew at typical to
  138 ps against the limit of 150 ps. A spare flip-flop brought into use
  sees its leaf's arrival plus its gate's delay and must be timed with the
  change.
* The input registers' hold at the fast corner depends on where the tree
  puts their clock, which moved by 0.05 ns between trials, and no repair may
  mend it on the input paths. Release 2.1 has +0.105 ns there against the
  margin of 0.10 ns.
* The clock gates' reset term is needed for the stitcher's weight. The
  registers behind the other 94 gates were not examined one by one, so every
  gate keeps the term.
* The GDS has no density fill, which the chip adds, so the kit's density
  rules fail on the block alone.

Power and IR rest on the typical corner, the kit's typical SRAM model and a
simulation without cell delays, and are estimates.

Release 2.0
-----------

Release 2.0 closes the block at 144 MHz, for a sorter of 60,000 lines a
second with the same 2,400-cycle line, on the outline of the earlier
releases. One layout serves both speed grades: timed at 120 MHz, the same
layout has +1.596 ns of setup slack and draws 31.12 mW (run timing-120-2).
Every target counted in cycles is kept, and the port budgets are kept in
nanoseconds. What changed, and why (run records, 144 MHz speed grade):

* The constraints give ``clk`` 6.944 ns and ``aclk`` exactly twice that,
  13.888 ns, because with 13.889 ns the timer would time every path between
  the clocks against edges 1 ps apart. A power goal of 38.0 mW at 144 MHz
  (633 nJ a line, 2% over release 1.1's 621 nJ) replaces the goal of
  31.1 mW at 120 MHz.
* Timed at 144 MHz, the routed layout of release 1.2 missed on 128
  endpoints, by up to 0.75 ns, all in the estimators' 30-bit and 33-bit
  carry chains. Each correlator sum is now split into two 15-bit halves with
  a carry register, so its clock gate opens one cycle longer (64 and 17 edges
  in a window line), and a step of the peak servo that decides on its shared
  adder takes two cycles, with a new clock gate. The estimates now end by
  line cycle 2,245, before the commit point at 2,250, which did not move.
  The pixel path and the latency of 18 cycles are unchanged.
* The clock tree step clocks the pixel output registers about 0.2 ns before
  the mean arrival and keeps the input registers at the mean, and reports
  each port group's slack after the tree.
* The flow reads the SRAM views with their output load limit in the
  library's unit, so repair now sees the 372 read data nets, which the layout
  tool had read against 6.4e-14 pF. After the tree, a capture flip-flop is
  held within 100 um of its SRAM pin along its fence (farthest 115 um, worst
  load 15.2 fF, where a trial of release 1.1 had 586 um and 66.7 fF).
* A unit testbench, the correlator carry check, compares every correlator
  sum with the model after every line, with windows whose last product is
  negative and carries, and fails when the sum gates close with the last
  product. The design review gives the five cases of the 144 MHz review
  (cases 19 to 23) with the run or test that covers each.

Release 2.0 is commit 065d638. Its release run (``SIGNOFF_ARGS=--release
make signoff`` from an empty build folder, sign-off run signoff-15) gave::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

with ``record`` passing on all 18 figures. It rebuilt to the bit the final
DEF of the recorded whole run signoff-14 (``SIGNOFF_ARGS=--record make
signoff`` from an empty build folder on commit f7de6c5, SIGNOFF PASS, 29
passed, ``record`` not applicable), which wrote ``runs/signoff.csv``. Between
the two commits only documents and run records changed. The project's own
checks passed in both, the line-loop seeds aside, and the figures of release
2.0 under Targets by release come from them. The sign-off's DRC with the
kit's extra rules ran on a GDS with the same cells and shapes and found no
marker in 862 rules (drc-extra-3). The commits after 065d638 change
documents and run records only.

Release 1.2
-----------

Release 1.2 is commit 680e245. It keeps the RTL, the flow and the layout of
release 1.1 and adds these checks and records:

* The activity check (``make activity``) counts the edges of every clock
  gate and the enabled cycles of every SRAM against figures that the
  specification now gives, and fails on four of the five mutants that the
  sign-off's testbench lets survive. The fifth, the line delay's write word
  without its reset, changes nothing that a simulation can see (verification
  plan, activity check).
* The testbench renders its scenes only where a product reaches and holds
  its AXI master with a flag. Its eleven runs execute 7.3% fewer
  instructions and took 58.0 s instead of 65.8 s on the same commit, against
  the 40 s that the sign-off asks. The 94 clock gates in the simulation take
  85% of the time and limit it (run records, bench run time).
* Every clock gate still opens during a reset, now for a stated reason. A
  trial without it failed the gate-level runs from random starts, because the
  stitcher's weight has no reset and is read before its gate first opens
  (run records, reset term of the clock gates). The RTL differs from release
  1.1 only in that comment.
* The sign-off's DRC with the kit's extra rules (``signoff/rfe_extra.toml``,
  862 rules) passed on the release GDS with no marker, in drc-extra-1 and
  again in drc-extra-2 (run records, extra DRC rules of the kit).

Its release run (``SIGNOFF_ARGS=--release make signoff`` from an empty build
folder, sign-off run signoff-11) gave::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

It rebuilt the final DEF of the recorded whole run signoff-10
(``SIGNOFF_ARGS=--record make signoff`` from an empty build folder on commit
7f3cbfe) and of release 1.1 to the bit, and the figures of release 1.2 under
Targets by release come from it. The commits after 680e245 change documents
and run records only. The run records give the report lines (release 1.2).
signoff-12 repeated the release run on another machine from a clean clone and
an empty build folder, rebuilt the same final DEF to the bit and gave SIGNOFF
PASS with the same figures (29 passed; ``lock`` not applicable outside the
project's folder).

Release 1.1
-----------

Release 1.1 is commit e8e72bc, signed off by its release run signoff-9 with
SIGNOFF PASS (30 passed). It added clock gates on every register group that
holds its value for most cycles, which took the power on the workload from
48.1 mW to 31.0 mW (run records, power recovery and release 1.1).

Release 1.0
-----------

Release 1.0 is commit ed37bc7, signed off by its release run signoff-7 with
SIGNOFF PASS (30 passed).

Targets by release
------------------

Each target of the specification against the figures of every release:

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 12 14 14

   * - target
     - specification
     - release 1.0 (signoff-7)
     - release 1.1 (signoff-9)
     - release 1.2 (signoff-11)
     - release 2.0 (signoff-14)
     - release 2.1 (signoff-16)
   * - core clock, setup at the slow corner with 5% OCV
     - 6.944 ns (144 MHz); 8.333 ns (120 MHz) for releases 1.x
     - +0.242 ns slack
     - +0.639 ns slack
     - +0.639 ns slack
     - +0.206 ns slack; +1.596 ns at 120 MHz
     - +0.284 ns slack
   * - hold at the fast corner, both modes
     - 0 ns or more
     - +0.079 ns
     - +0.079 ns
     - +0.079 ns
     - +0.088 ns
     - +0.082 ns
   * - pixel inputs, setup plus 2.5 times hold
     - release 2.0's figure at least, hold 0.10 ns
     - not measured
     - not measured
     - not measured
     - 0.5165 ns (+0.2065, +0.1240)
     - 0.552 ns (+0.290, +0.105)
   * - line period sustained
     - 2,400 cycles
     - 2,400
     - 2,400
     - 2,400
     - 2,400
     - 2,400
   * - latency, last pixel in to last stitched pixel out
     - 20 cycles at most, constant
     - 18 on every line
     - 18 on every line
     - 18 on every line
     - 18 on every line
     - 18 on every line
   * - window close to new delays
     - 352 cycles at most
     - 203 to the commit, 211 to ``irq``
     - 203 to the commit, 211 to ``irq``
     - 203 to the commit, 211 to ``irq``
     - 203 to the commit, 211 to ``irq``
     - 203 to the commit, 211 to ``irq``
   * - bench runs, coverage of lines and branches
     - every run, 90% each
     - 11 of 11, 99.8% and 99.2%
     - 11 of 11, 99.9% and 99.2%
     - 11 of 11, 99.9% and 99.2%
     - 11 of 11, 99.9% and 99.2%
     - 11 of 11, 99.9% and 99.2%
   * - bench runs' time together (sign-off note)
     - 40 s at most
     - 42 s (signoff-6)
     - 66 s (signoff-8)
     - 61 s (signoff-11)
     - 42 s (signoff-14), 47 s (signoff-15)
     - 23 s (signoff-16), 30 s (signoff-17)
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - survivors that an own check catches
     - every survivor tested or reasoned
     - none
     - none
     - 4 of 5 (activity check)
     - 5 of 6 (activity check)
     - 4 of 5 (activity check)
   * - line-loop runs over 24 more seeds each
     - every run
     - 21 of 24 (``endlag``), 24 of 24 (the other three)
     - 21 of 24 (``endlag``), 24 of 24 (the other three)
     - 21 of 24 (``endlag``), 24 of 24 (the other three)
     - 21 of 24 (``endlag``), 24 of 24 (the other three)
     - 21 of 24 (``endlag``), 24 of 24 (the other three)
   * - loads on one flip-flop after routing
     - 24 at most
     - 23
     - 24
     - 24
     - 24
     - 24
   * - spread of the pixel-path stage delays after routing
     - 2 ns at most
     - 0.666 ns (2.220 to 2.886 ns)
     - 0.428 ns (2.417 to 2.845 ns)
     - 0.428 ns (2.417 to 2.845 ns)
     - 0.466 ns (2.292 to 2.759 ns)
     - 0.648 ns (2.352 to 3.000 ns)
   * - outline, utilization of the synthesized cells, aspect ratio
     - die 2,153.76 x 1,455.30 um, 53%, 1.5 at most
     - 3,134,367 um2, 53.1%, 1.499
     - 3,134,367 um2, 53.5%, 1.499
     - 3,134,367 um2, 53.5%, 1.499
     - 3,134,367 um2, 53.6%, 1.499
     - 3,134,367 um2, 53.6%, 1.499
   * - static IR drop on each rail
     - 3% at most
     - 0.048% (every stripe fed)
     - 0.049% (0.58 mV, chip's TopMetal2 straps)
     - 0.049% (0.58 mV, chip's TopMetal2 straps)
     - 0.040% (0.48 mV, chip's TopMetal2 straps)
     - 0.043% (0.52 mV, chip's TopMetal2 straps)
   * - SRAM area
     - 900,600 um2 at least
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
   * - cells after synthesis
     - about 34,000 (corrected from 32,000)
     - 34,397
     - 34,705
     - 34,705
     - 34,506
     - 34,506
   * - DRC and LVS with the kit's decks
     - clean
     - 0 markers, LVS matched
     - 0 markers, LVS matched
     - 0 markers (extra rules too), LVS matched
     - 0 markers (extra rules too), LVS matched
     - 0 markers (extra rules too), LVS matched
   * - power on the workload
     - 38.0 mW at most at 144 MHz (goal of releases 2.0 and 2.1); 31.1 mW
       at 120 MHz (goal of release 1.1)
     - 48.1 mW
     - 31.0 mW
     - 31.0 mW
     - 37.35 mW; 31.12 mW at 120 MHz
     - 37.33 mW

The figures at 120 MHz come from timing-120-2, which timed the final DEF of
signoff-14 with the 120 MHz constraints. The two clock grades differ only in
the constraints, and the layout, the views and the bench's cycle counts are
the same for both.

Power by part and unit
----------------------

The power of releases 1.0, 1.1, 2.0 and 2.1, split by part and by unit, is
printed by ``scripts/power_units.py`` from the power check's instance table
of each run. An SRAM counts in the unit that holds it. Release 1.2 has the
layout and the workload of release 1.1, and its release run gave 31.0 mW.
Releases 2.0 and 2.1 are at 144 MHz and the others at 120 MHz, so their
figures are 1.2 times as high for the same energy per line. The spare cells
of release 2.1 count under the cells without a unit name and its spare clock
gates under the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - power on the workload (mW)
     - release 1.0 (signoff-7)
     - release 1.1 (signoff-9)
     - release 2.0 (signoff-14)
     - release 2.1 (signoff-16)
   * - flip-flops
     - 25.28
     - 13.30
     - 15.93
     - 15.96
   * - clock tree and gates
     - 9.34
     - 5.83
     - 6.90
     - 7.38
   * - SRAMs
     - 9.76
     - 8.56
     - 10.26
     - 10.27
   * - other cells
     - 3.76
     - 3.35
     - 4.26
     - 3.72
   * - line delay (four SRAMs inside)
     - 9.78
     - 6.68
     - 8.01
     - 8.03
   * - front and back correction, each (one SRAM inside)
     - 4.34
     - 3.28
     - 3.95
     - 3.93 and 3.96
   * - front and back resampler
     - 3.09 and 3.11
     - 2.44 and 2.41
     - 2.84 and 2.82
     - 2.86 and 2.83
   * - front and back stitcher
     - 2.94 and 2.91
     - 0.91 and 0.90
     - 1.10 and 1.08
     - 1.09 and 1.08
   * - peak servo
     - 1.29
     - 0.01
     - 0.01
     - 0.01
   * - front and back silhouette profile
     - 0.64 and 0.61
     - 0.13 and 0.11
     - 0.16 and 0.13
     - 0.16 and 0.12
   * - register file
     - 0.53
     - 0.20
     - 0.24
     - 0.24
   * - front and back overlap correlator
     - 0.44 and 0.45
     - 0.47 and 0.49
     - 0.59 and 0.61
     - 0.59 and 0.60
   * - inputs, line timer, reset synchronizers
     - 0.45
     - 0.45
     - 0.54
     - 0.53
   * - silhouette correlator
     - 0.12
     - 0.12
     - 0.18
     - 0.17
   * - total
     - 48.14
     - 31.04
     - 37.35
     - 37.33

Run times
---------

On this machine (15 cores, 8 threads a stage) ``make test`` takes about 15
minutes from a clean checkout (14 min 50 s through ``.ci/run`` on commit
680e245, of which the sign-off's bench, coverage and mutants took 12 min 38 s
and the flow through placement 1 min 56 s; 8 min 8 s for release 1.0), ``make
final`` about 8 and ``make signoff`` about 30 (signoff-11), most of it in the
sign-off run. For release 2.0, ``make signoff`` took 22 minutes from an empty
build folder (signoff-14), of which the flow took about 5. On the machine of
signoff-12, also of 15 cores, ``.ci/run`` took 11 min 48 s on commit 68018ba
and ``make signoff`` 24 min. ``make views`` takes about 2 minutes after the
flow and ``make views-check`` about 6.