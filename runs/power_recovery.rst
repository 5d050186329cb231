Power recovery
==============

Release 1.0 draws 48.1 mW on the bench's workload (signoff-7, commit
ed37bc7, typical corner). Flip-flops and the clock tree take 72% of it, on
8,979 registers of which 58% sit behind a clock gate. This record measures
where that power goes, before any change, and then gives the changes that
recover it and the figures after them.

Measurement of release 1.0
--------------------------

The tables below are printed by ``scripts/power_units.py`` from the report
folder of signoff-7: the power check's instance table, the workload's pin
activity and the final netlist. A unit is one instance of a module, and an
SRAM counts in the unit that holds it. The clock buffers and the clock gate
cells stand apart, and so do the combinational cells, which carry no unit
name after synthesis. Clocked is the share of cycles in which the unit's
registers see a clock edge, and loads is the share of cycles in which a
register's output changes, both averaged over the unit's registers.

=========================== ======
part                        mW
=========================== ======
flip-flops                  25.28
clock tree and gates         9.34
SRAMs                        9.76
other cells                  3.76
total                       48.14
=========================== ======

================================ ====== ======= ========== ========== ========== ======== ======
unit                             mW     of it,  registers  register   behind a   clocked  loads
                                        SRAMs              mW         gate (%)   (%)      (%)
================================ ====== ======= ========== ========== ========== ======== ======
line delay                       9.78   5.82    884        3.96       21.7       79.4     11.2
front correction                 4.34   1.97    480        2.37       13.3       86.7     12.2
back correction                  4.34   1.97    480        2.38       13.3       86.7     12.2
front resampler                  3.09           588        3.09       9.5        90.5     12.1
back resampler                   3.11           588        3.11       9.5        90.5     11.6
front stitcher                   2.94           874        2.94       86.5       50.3     13.6
back stitcher                    2.91           874        2.91       86.5       49.8     13.6
peak servo                       1.29           422        1.29       36.5       63.5     0.0
front profile                    0.64           148        0.64       0.0        100.0    2.0
back profile                     0.61           142        0.61       0.0        100.0    2.0
register file                    0.53           345        0.53       38.3       61.7     0.1
front overlap correlator         0.44           819        0.44       96.5       7.9      1.4
back overlap correlator          0.45           819        0.45       96.5       7.9      1.4
front input                      0.16           26         0.16       0.0        100.0    21.3
back input                       0.16           26         0.16       0.0        100.0    21.4
silhouette correlator            0.12           1,439      0.12       99.4       1.2      0.2
line timer                       0.10           19         0.10       0.0        100.0    9.3
reset synchronizers (three)      0.03           6          0.03       0.0        100.0    0.0
clock tree and gates             9.34
cells without a unit name        3.76
================================ ====== ======= ========== ========== ========== ======== ======

The 21 clock gates cover 5,240 of the 8,979 registers (58.4%). Their enables
are open for these shares of the workload's cycles:

=================================== ========== ============
gate                                registers  enable (%)
=================================== ========== ============
register file, configuration        132        0.00
front and back correction, read     64 each    0.01
front and back overlap, store       640 each   5.09
front and back overlap, sums        150 each   2.19
front and back resampler, settings  56 each    0.05
front stitcher, store               756        42.54
back stitcher, store                756        41.95
line delay, front and back taps     40 each    3.04
line delay, hold                    48         16.04
line delay, read data               64         0.02
peak servo, configuration           72         0.05
peak servo, estimate                34         0.01
peak servo, servo                   48         0.01
silhouette, history                 1,200      0.63
silhouette, pipeline                80         0.63
silhouette, sums                    150        0.56
=================================== ========== ============

A flip-flop whose clock runs every cycle costs 4.0 to 4.5 uW while it holds
its value and 6 to 8 uW when it changes often. Behind a closed gate it costs
almost nothing, and a gate cell costs about 2 uW. The register groups that pay
most for holding or shifting are:

================================================ ===== ====== ======== =======
registers (per instance)                         count mW     clocked  loads
                                                              (%)      (%)
================================================ ===== ====== ======== =======
stitcher strip-A store, a 63-stage shift         756   2.23   43       13.3
line delay, SRAM output capture                  240   1.09   100      3.4
resampler window                                 132   0.96   100      25.2
profile bin counters                             112   0.45   100      0.2
line delay, bank write data and mask             128   0.75   100      15.0
correction, memory write data and mask           128   0.58   100      0.3
correction, SRAM output capture and word         128   0.67   100      10.0
resampler tap entries                            80    0.36   100      0.0
peak servo, divider and fit                      151   0.69   100      0.1
================================================ ===== ====== ======== =======

So the stitchers' store shifts every stored pixel on every pixel of strip A,
where an addressed store would write one row a pixel. Registers that load
once a word, once a line or once a window (SRAM captures, write data, tap
entries, the divider) are clocked on every cycle, and so are the profile
counters, which change on 0.2% of cycles.

Changes
-------

Every change is meant to keep each output as in release 1.0, and the latency
at 18 cycles. The locked bench compares the outputs with the model in all
11 runs, on the RTL and at gate level, and the sign-off proves the final
netlist equal to the new RTL. No proof compares the new RTL with that of
release 1.0. The specification lists the gates by unit
(Clocks, resets and modes); each takes the test enable, and each enable
comes from a flip-flop or from at most three gates after one.

* Stitcher. The strip-A store is nine shift blocks of seven stages, and only
  the block that a shift writes moves, behind its own gate. A block moves for
  seven shifts in turn, so its last stage still gives out the pixels in
  order, and a stage is clocked on one shift in nine instead of every one.
  The pixel that the next shift gives out is copied into a register at each
  shift, so the subtract stage still starts at a register. The store input,
  the overlap difference and weight, and the sum and carry have gates of
  their own.
* Resampler. The tap entries load once a line. The window and the multiply
  stages are gated with the pixels passing, plus seven cycles for the
  window's tail.
* Flat correction. The memory write data and mask load with an AXI write,
  the SRAM capture in the cycle after a read and the correction word with
  its load.
* Line delay. Each bank's SRAM capture loads in the cycle after that bank's
  read, the bank write data and mask with a write, each packing lane with
  its pixel, and the lane and interpolation stages while pixels pass.
* Peak servo. The sequencer, divider and fit registers are gated while no
  estimate runs, and the window events at line starts and commit points.
* Silhouette profile. The bin counters load at the end of each bin.
* Register file. The access, read data and write decode registers are gated
  with the AXI traffic.

The SRAM enables were read too. The macro enable is high only in an access
cycle already. The read enable stays high in the idle cycles, which the
SRAM's Liberty charges 0.35 pJ a cycle, about 0.04 mW for each SRAM. Tying it
to the macro enable was tried on a trial layout and left out: the power
analysis takes the macro's pins as independent when it evaluates the states
of the SRAM's power table, so with the read enable following the macro enable
it read the SRAMs at 2.55 mW instead of about 9.8 mW, a saving that does not
exist. With the read enable as in release 1.0 that error is below 2% of the
SRAM power, because a write cycle is rare.

Trials
------

The gates went in as one change and took three trial layouts to settle,
each trial mending what the checks found in the one before (run table,
layout-trial-7 to 9):

* The first trial failed the sign-off's slew limit at two line-bank mask
  inputs (0.639 ns against 0.595 ns), where the flow's own extraction read
  0.577 ns. Sign-off extracts the slow corner at maximum RC, so every repair
  of the flow now keeps slews 15% inside their limits, and the ECO stage
  repairs slew again after hold repair. This trial also carried the SRAM
  read-enable change that was left out (see above).
* The second trial (commit 8391026) passed every sign-off check but the
  record, at 32.3 mW, and failed two of the project's own checks. The
  stitchers' 63-way read multiplexer took the synthesized cells to 54.3% of
  the core against the 53% that the outline was sized for, and synthesis
  mapped the overlap correlators' multipliers anew, so that one strip-B
  gradient copy, shared by three lags, reached 40 gates. The store became
  nine shift blocks of seven stages with a one-of-nine select, and each lag
  got its own gradient copy (commit aac36f1).
* The third trial was at 53.5% with a stage spread of 0.445 ns, and two
  registers reached 26 loads: a line-begin copy that the source-bank flags
  had joined and a resampler column bit that the tap-load compare had
  joined. Each got a register copy of its own (commit 4a42c08).

Results
-------

Sign-off run signoff-8 (``SIGNOFF_ARGS=--record make signoff`` on commit
d928377 from an empty build folder) passed with 31.0 mW on the same
workload, window and corner as release 1.0, 35.5% below it. The tables below
are printed by the same script from the report folders of signoff-7
(release 1.0) and signoff-8.

============================== ========= =========
part (mW)                      signoff-7 signoff-8
============================== ========= =========
flip-flops                     25.28     13.30
clock tree and gates           9.34      5.83
SRAMs                          9.76      8.56
other cells                    3.76      3.35
total                          48.14     31.04
============================== ========= =========

================================ ========= ========= ============ =============
unit (mW)                        signoff-7 signoff-8 behind a     clocked (%)
                                                     gate (%)     signoff-8
                                                     signoff-8
================================ ========= ========= ============ =============
line delay (four SRAMs inside)   9.78      6.68      86.9         32.0
front correction (one SRAM)      4.34      3.28      69.2         37.3
back correction (one SRAM)       4.34      3.28      69.2         37.3
front resampler                  3.09      2.44      94.2         60.8
back resampler                   3.11      2.41      94.2         60.8
front stitcher                   2.94      0.91      96.0         14.1
back stitcher                    2.91      0.90      96.0         13.9
peak servo                       1.29      0.01      99.8         0.3
front profile                    0.64      0.13      83.8         16.7
back profile                     0.61      0.11      87.3         13.2
register file                    0.53      0.20      78.6         21.9
front overlap correlator         0.44      0.47      96.5         7.8
back overlap correlator          0.45      0.49      96.5         7.8
inputs, line timer, resets       0.45      0.45      0.0          100.0
silhouette correlator            0.12      0.12      99.4         1.2
clock tree and gates             9.34      5.83
cells without a unit name        3.76      3.35
================================ ========= ========= ============ =============

Of 9,107 flip-flops, 8,295 (91.1%) now sit behind 94 gates, against 58.4%
behind 21. The register groups of the measurement read after the change:

============================================ ====== ====== =======
registers (per instance)                     mW     mW     clocked
                                             before after  after (%)
============================================ ====== ====== =======
stitcher strip-A store                       2.23   0.33   5
line delay, SRAM output capture              1.09   0.21   9
resampler window                             0.96   0.89   80
profile bin counters                         0.45   0.01   1
line delay, bank write data and mask         0.75   0.21   16
correction, memory write data and mask       0.58   0.02   1
correction, SRAM output capture and word     0.67   0.28   23
resampler tap entries                        0.36   0.01   0
peak servo, divider and fit                  0.69   0.00   0
============================================ ====== ====== =======

The clock tree fell by 3.5 mW, because its leaf buffers below a closed gate
no longer switch. The line-delay SRAMs fell by 1.2 mW, because their data and
mask pins now change only with a write. What remains is mostly the pixel
path, which must load on every valid pixel (the resampler window and
multiply stages, the correction stages), the SRAM accesses, and the
combinational cells. The overlap correlators gained 0.04 mW each from their
four extra gradient copies.

The clock tree below the gates was read on the release layout. The 94
gates drive 1,625 tree buffers. The placer puts each gate near its enable
logic, so 44 gates lie within 100 um of their registers on average and the
rest up to 400 um, with single registers up to 750 um away where a group is
spread by nature (the line banks' write data along the SRAM stack, the
configuration decode). Such a gate was left where it is: the wire below a
gate switches only while the gate is open, so a gate away from its registers
costs no power in the cycles it is closed, while moving it to the registers
would lengthen the free-running wire up to it. The tree builder balances the
gated branches against the free ones, and the branch delay from a gate's
clock pin to its registers is 0.30 to 0.72 ns at the slow corner (clock
report of the hand-off views).

Timing and the other targets held: setup +0.639 ns (+0.242 ns in release
1.0), hold +0.079 ns, stage spread 0.428 ns, at most 24 loads on a
flip-flop, 53.5% of the core in synthesized cells, 34,705 cells, IR 0.049%
with the chip's TopMetal2 straps. The sign-off's power goal now holds the
workload power at 31.1 mW at most.

Left unchecked or open
----------------------

* The power is an estimate of the typical corner, from a simulation
  without cell delays, so glitch power is not counted, and the SRAM power
  rests on the kit's typical SRAM model and on pin states that the power
  analysis takes as independent.
* The mutants of signoff-8 left two survivors of 30 (28 caught) and three
  of 20 in control logic (17 caught, three more proved equivalent). Two are
  enable terms of gates (``start_line[0]`` in a resampler's qualifier gate,
  ``window_tail`` in its window gate) that open the gate more often than
  needed, which changes power but no output. One inverts the clock of the
  profile counters' gate, which in a simulation without cell delays moves
  the counters' load by half a cycle with the same data. The others are the
  correction SRAM's enable held high, a survivor since release 1.0, and the
  line delay's ``write_word`` without its reset. The testbench is held
  unchanged in this work, so no test was added for them.
* The savings by gate were estimated from the RTL before the runs; only the
  totals above were measured.
