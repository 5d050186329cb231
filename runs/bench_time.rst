Bench run time
==============

The sign-off runs the bench's eleven runs once in its bench check and many
more times at gate level and for the mutants, so they should take under 40 s
together. They took 42 s to 45 s in release 1.0 (commit ed37bc7) and 62 s to
67 s in release 1.1, whose RTL added the clock gates of the power record
(run records, power recovery). This record measures where the time goes on
commit 791bcce, changes the testbench where its own share was large, and
gives what is left.

Runs
----

bench-time-before and bench-time-after are sign-off runs of commit 791bcce
with ``--only design,bench,coverage,mutants`` on 4 cores, before and with the
testbench change. Commit 791bcce is the trial without the clock gates' reset
term (run records, reset term of the clock gates), whose 94 gates are
otherwise those of releases 1.1 and 1.2. Both ran while other jobs loaded the
machine. The sign-off
adds up the CPU time that Verilator reports for each run.

Repeated runs of the same binary moved by up to 30% with the machine's load,
so the change is measured in instructions, counted by
``valgrind --tool=callgrind`` on binaries built with the sign-off's Verilator
command line and run from the project root. The split by part comes from
``perf record`` at 1 kHz on the same binaries. It divides the samples by
function into the design (Verilator's trigger evaluation, active region and
NBA region, which hold the RTL and the sign-off's cell and SRAM models), the
bench's processes with their scheduling, the scene generator, the model, and
the rest (the C library and the evaluation loop). Two builds were made for
measurement only and not kept: the RTL of release 1.0 with the testbench of
commit 791bcce, and the RTL of commit 791bcce with the clock gate wrapper
turned into a wire.

Where the time goes
-------------------

Profile of the eleven runs on commit 791bcce before the change, in seconds
of Verilator's wall time:

=================== ======= =====
part                s       share
=================== ======= =====
design              49.9    78%
bench processes     5.6     9%
scene generator     4.9     8%
model               0.8     1%
rest                2.8     4%
total               64.1
=================== ======= =====

The runs simulate 5.71 million cycles, 93% of them while lines are sent.
Most runs are built around estimation windows, which take at least 64 lines
of 2,400 cycles and 9 lines between them, so the runs cannot be shortened
much without dropping windows.

Design. Each clock gate is the kit cell ``sg13g2_slgcp_1``, which the
sign-off models as an ``always_latch`` on ``CLK``, ``GATE`` and ``SCE`` with
``GCLK = CLK & latch``. Verilator makes each of the 94 gated clocks a trigger
of its own and evaluates the latches, and the enable logic that feeds them,
in the active region. In the ``ordering`` run every time step (each clock
edge) runs four passes of trigger evaluation and two of the active region,
in release 1.0 as now, but each pass has grown:

================================ ============= ============
instructions per time step       release 1.0   791bcce
================================ ============= ============
clock gates                      21            94
trigger evaluation               1,184         3,536
active region                    2,214         3,711
NBA region                       4,060         3,397
================================ ============= ============

The NBA region is smaller, because the gates keep registers from loading,
but trigger evaluation and the active region cost 3,850 more instructions per
time step. If all of it is put down to the 73 added gates, each costs about
105 instructions per cycle. On the ``workload`` run the RTL of release 1.0
takes 12.57 G instructions and that of commit 791bcce 17.60 G, with the same
testbench. The build with the gates as wires does not show what the gates
cost, because every register behind a gate then loads on every cycle and its
outputs no longer match the model. Its design part took 40.4 s.

Scene generator. For every pixel of both sides, ``render`` visited every
product on the line. Most runs draw one product per line on average, each
20 to 60 lines long, which puts about 40 products on each line.

Testbench change
----------------

* ``render`` clears a coverage line and visits each product only over the
  pixels within its half width plus half the edge ramp, with a pixel to
  spare. A pixel keeps the largest level of all products, as before, so
  every raw pixel is unchanged. A separate bench, not kept, compared the old
  and the new generator on 48,960 lines (seeds 1 to 12, the six scene
  settings of the runs, from 30 lines before each scene to 60 lines past its
  end, both sides) and found no pixel that differs.
* The AXI master's lock is a flag with ``wait``, not a ``semaphore``. The
  semaphore made Verilator evaluate a dynamic trigger scheduler in every time
  step, about 1.4% of the time. A waiting sequence still takes the lock in
  the time step in which it is released.
* The ``irq`` check of the update time runs in the output monitor, so one
  process fewer wakes on every falling edge.

Every check is kept, and the stimulus is the same cycle for cycle. The logs of
all eleven runs before and after the change are identical apart from the line
of ``$finish``: scene checksums, every printed cycle, register values, pixel
counts, figures and the sign-off probe's count of clock edges. In every run
the same coverage points are reached.

Results
-------

================= ========== ========= ========= ====== ======= =======
run               cycles     G instr.  G instr.  change CPU s   CPU s
                             before    after            before  after
================= ========== ========= ========= ====== ======= =======
workload          555,142    17.60     16.18     -8.1%  6.33    5.70
converge          900,742    28.75     26.38     -8.2%  10.71   9.00
endlag            900,742    28.64     26.37     -8.0%  10.24   9.19
residual          922,334    29.37     27.02     -8.0%  10.31   9.39
core_reset        684,222    21.91     20.19     -7.9%  7.69    7.45
axi_reset         332,166    10.41     9.60      -7.8%  4.12    3.42
load              348,734    10.92     10.09     -7.6%  4.15    3.26
ordering          48,782     1.29      1.24      -3.8%  0.55    0.42
extremes          426,654    13.45     12.40     -7.8%  4.82    4.40
silhouette        382,342    11.27     11.05     -2.0%  4.66    3.54
silhouette_ramp   209,542    5.96      5.96      0.1%   2.24    2.25
total             5,711,402  179.58    166.49    -7.3%  65.81   58.00
================= ========== ========= ========= ====== ======= =======

The CPU times are those of bench-time-before and bench-time-after. The
instructions fall by 7.3%, the scene generator's share from 9.3% to 1.0%
of the ``workload`` run. The sign-off's total fell by 12%, more than the
instructions did, and the machine's load differed between the two runs.

======================================== ============== ==============
figure                                   before         after
======================================== ============== ==============
runs passing                             11 of 11       11 of 11
time of the runs together (sign-off)     65.8 s         58.0 s
line coverage                            99.854%        99.854%
branch coverage                          99.226%        99.226%
mutants caught, all modules (bar 26)     28 of 30       28 of 30
mutants caught, control logic (bar 14)   17 of 20       17 of 20
``line_cycles``                          2,400          2,400
``latency_cycles``                       18             18
``update_cycles``                        211            211
======================================== ============== ==============

The uncovered lines and branches are the same four places, and
``mutants/mutants.csv`` is identical in both runs, with the same verdict and
the same catching run for each of the 52 mutants. The five survivors are
those of release 1.1.

What is left
------------

The bench still misses 40 s. After the change the design takes 88% of the
instructions of the ``workload`` run, and no testbench change reaches 40 s
without dropping windows. The rest lies in the RTL's clock gates, which
release 1.2 keeps as they are. With the new testbench the ``workload`` run takes 11.03 G
instructions on the RTL of release 1.0 and 16.18 G on that of commit
791bcce.

At about 105 instructions per cycle, each gated clock costs about 0.21 s over
the eleven runs, so the bar would need about 85 of the 94 gated clocks
removed, which would give back most of the power that the gates saved.
Registers with enables in the RTL and gates inserted by synthesis would leave
the RTL simulation with two clocks and the netlist with its gates. The build with the
gates as wires, whose design part took 40.4 s, suggests that this would not
reach 40 s on its own either. Either change needs a trial build that measures
the bench time and the workload power before it is taken.

Not checked
-----------

The gate-level runs were not repeated after the change. The line-loop check
(``make line-loop-seeds``) was run on the new testbench in the simulator and
gave the result that the verification plan records: ``endlag`` 21 of 24, with
seeds 112, 117 and 121 ending at 178 against 176, and the other three runs 24
of 24. The
four-state and scan benches do not use the changed files.
