144 MHz speed grade
===================

Release 2.0 closes the block at 144 MHz (``clk`` 6.944 ns, ``aclk``
13.888 ns) on the outline of releases 1.0 to 1.2, with every target in cycles
kept and the port budgets kept in nanoseconds. This record gives each closure
step by class, with its cause, its fix and the figures before and after.

Starting point
--------------

The constraints were changed first (commit 1354590) and the routed layout of
release 1.2, the final DEF of signoff-12, was timed with them by
``signoff run signoff/rfe.toml --only timing`` (run timing-144-1)::

   FAIL  slack        41 of 42 items passed, 89 s
           fail setup/func/slow_1p08V_125C: -0.75008 ns (at least 0), u_back_overlap.product[0][1]$_DFF_P_/Q
           to u_back_overlap.sum[0][29]$_DFF_PP0_/D; 128 of 19132 endpoints miss, by 45.08 ns in all

Hold, the shift mode, the electrical limits and the clocks passed. The
missing endpoints were all in the estimators, as the plan had counted them.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - endpoints at the slow corner
     - worst (ns)
     - path
   * - ``u_back_overlap.sum``, 22 bits; ``u_front_overlap.sum``, 20
     - -0.750, -0.665
     - product register, 30-bit carry chain, clear mux
   * - ``u_peak_servo.remainder``, 32 bits
     - -0.642
     - operand select, 33-bit adder, quotient decision, remainder mux
   * - ``u_peak_servo.best``, 30 bits; ``best_lag``, 2
     - -0.562, -0.326
     - phase decode, operand select, 33-bit adder, compare
   * - ``u_silhouette.sum``, 22 bits
     - -0.391
     - product register, 30-bit carry chain, clear mux
   * - ``out_back_start``; ``u_back_input.port_data``
     - +0.050; +0.100
     - port budgets against the rebuilt tree of release 1.2

Estimator paths
---------------

Cause. The adders ran as ripple chains of ``a21o`` cells: 4.3 ns for the
servo's 33 bits and about 5 ns for a 30-bit sum after its product, against
6.9 ns less 0.25 ns of uncertainty, the clock-to-output time and the setup
time.

Fix (commit e4ce0c4). Each correlator sum is held as two 15-bit halves. The
lower half adds the product's low 15 bits and keeps its carry in a register,
and the upper half adds the sign extension and the carry of the cycle before.
The sum gate opens one cycle longer, 64 edges in a window line for the
overlap sums and 17 for the silhouette sums, and the carry clears with the
sums. In the peak servo, a step that decides on the shared adder's sum takes
two cycles. In the first the lower 17 bits and their carry are registered with
the upper halves of the operands, behind a new clock gate, and in the second
the upper 16 bits are added and the step completes. The sequencer's clock
stops in the first cycle, so every other register of the sequencer is
unchanged. The pixel path was not touched and the latency stays 18 cycles.

The estimates now take 108 cycles on the workload (line cycles 2,130 to
2,237) and at most 116 (to 2,245), before the commit point at 2,250, so the
idle cycles and the tap and word-0 reads keep their counts. The locked bench
passed unchanged (``update_cycles`` 211), the line-loop seeds gave the same
passes as before (endlag 21 of 24, the other runs 24 of 24), and the new
correlator carry check compares every sum with the model after every line.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, slow corner, 144 MHz
     - timing-144-1
     - layout-trial-10
     - signoff-13
   * - worst setup slack (ns)
     - -0.750
     - +0.029
     - +0.029
   * - endpoints that miss
     - 128
     - 0
     - 0
   * - worst estimator endpoint (ns)
     - -0.750
     - +0.691
     - +0.691
   * - worst setup endpoint
     - ``u_back_overlap.sum``
     - ``u_back_input.port_data``
     - ``u_back_input.port_data``

layout-trial-10 is ``make final`` on commit e4ce0c4 with the flow of release
1.2, timed by ``--only slack,clocks,electrical``. signoff-13 is ``make
signoff`` on the same layout: every check passed but ``record``, whose
figures were still those of release 1.2::

   FAIL  record       15 of 18 items passed, 0 s
           fail period_ns: 6.944, recorded as 8.333 (within 0.167)
           fail power_mw: 37.151, recorded as 31.037 (within 0.621)
           fail setup_slack_ns: 0.02876, recorded as 0.63892 (within 0.139)

Ports
-----

Cause. The port budgets count from the mean clock arrival at the block's
registers, and the tree builder placed the port registers wherever its
balance left them, 0.17 ns apart between release 1.0 and release 1.1.
Rebuilt on the 144 MHz netlist with the flow of release 1.2 (flow-trial-1),
the outputs came out at +0.89 ns after routing, not at the +0.05 ns of the
release 1.2 layout, and the west inputs were the tightest ports.

Fix (commit f7de6c5). After the tree is built, each leaf net of the 28 pixel
output registers is given a leaf buffer of its own, fed from a tree net
higher up, directly or through a second buffer. Of the nets, stage counts and
sizes tried, the one closest to 0.2 ns before the mean is kept. The input
registers stay at the mean. The stage then prints each port group's worst
setup and hold slack at both corners and each port register's arrival
against the mean (``ports_tree.rpt``, ``ports_cts.rpt`` and ``ports_eco.rpt``
in the stage folders). Asking the tree builder for the same advance by pin
latency (flow-trial-2) reached it, but the builder then used larger buffers
in the whole tree and the power rose to 38.24 mW.

From the clock tree stage of layout-trial-12, before repair::

   ports tree scene slow pixel_inputs setup_wns 0.126 hold_wns 0.165
   ports tree scene slow pixel_outputs setup_wns 0.468 hold_wns 0.852
   ports tree pixel_outputs 28 registers from the mean slow -0.205 to -0.182 fast -0.089 to -0.073 ns

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, routed
     - flow-trial-1
     - layout-trial-12
   * - pixel output registers from the mean, slow
     - -0.066 to -0.044 ns
     - -0.244 to -0.208 ns
   * - pixel input registers from the mean, slow
     - -0.043 to -0.008 ns
     - -0.067 to +0.002 ns
   * - pixel inputs, setup at the slow corner (flow)
     - not recorded
     - +0.253 ns
   * - pixel outputs, setup at the slow corner (flow)
     - +0.833 ns
     - +0.855 ns
   * - pixel outputs, hold at the fast corner (flow)
     - +0.213 ns
     - +0.169 ns
   * - worst setup slack, sign-off
     - +0.050 ns
     - +0.206 ns (``u_front_input.port_data``)

After routing the advance gains the outputs little, because the repairs then
use smaller cells on these paths. The outputs' hold at the fast corner is
+0.17 ns, not the +0.82 ns of the release 1.2 layout that the plan quoted,
and the 0.2 ns advance takes about 0.1 ns of it there. The sign-off's clocks
check holds port registers to 3% of the period or 500 ps of the mean in a
block with macros, and the worst is 0.24 ns. The plan also meant to hold each
input flip-flop at its pin. The flow does not: in the release layout the
input flip-flops lie up to 416 um from their pins (front 416 um, back
319 um, measured on the final DEF), and the input paths keep the least setup
slack of the block, +0.206 ns. This is left open.

SRAM nets
---------

Cause. The SRAM views give the load limit of the read data outputs as
``max_capacitance : "6.4e-14"``, a value in farads in a library whose
``capacitive_load_unit`` is the picofarad. The layout tool read it as
6.4e-14 pF, so every one of the 372 read data nets failed it at every stage,
and the flow had to keep repair off them and leave them out of its counts.
With repair blind to these nets, only the fences held the capture flip-flops,
and a fence runs the whole width of its SRAM: a trial layout of release 1.1
put one 586 um from its pin, over the 64 fF limit that sign-off reads.

Fix (commit f7de6c5). Every stage reads a copy of the two SRAM views, written
into the build folder by ``flow/settings.tcl``, with the limit as 0.064 pF.
``report_check_types -max_capacitance`` then shows 0.06400 and no net fails
it, and repair sees the nets. They are kept from buffering during global
placement only. After the tree, every capture flip-flop further than 100 um
along its fence from its data pin is moved back to 100 um, and the legalizer
places it nearby. Moved before the tree (layout-trial-11), the same eight or
nine flip-flops led the tree builder to 1,951 clock buffers instead of 1,821
and the power to 38.74 mW. Without the copy of the views (layout-trial-11a)
the placement differed and global route overflowed. Flip-flops moved right
under their pins put 33 gcell edges over the global route's reserve at the
mouth of the upper line-bank channel, so the reach is 100 um, not 0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - flow-trial-1
     - layout-trial-12
   * - SRAM read data nets over the flow's limit
     - 372
     - 0
   * - worst SRAM read data load, extracted
     - 27.3 fF
     - 15.2 fF
   * - farthest capture flip-flop from its pin
     - 244.9 um
     - 114.7 um
   * - mean distance
     - 50.4 um
     - 37.3 um
   * - worst SRAM read path, sign-off
     - +0.32 ns
     - +0.337 ns
   * - power on the workload
     - 37.40 mW
     - 37.35 mW

Hold
----

No hold path changed class. In signoff-13 the worst hold at the fast corner
stayed at the SRAM write inputs, where the SRAM clocks come 0.85 ns early on
purpose: +0.079 ns in release 1.2 and +0.078 ns there
(``u_back_correction.memory_write_data[39]`` to ``A_DIN[39]``). In
layout-trial-12 it is +0.088 ns, at the minimum peak registers of the peak
servo, which take the AXI domain's registers. The period does not enter a
hold check, and the flow's hold repair with its 0.1 ns margin was left as it
was.

Power
-----

The workload power of signoff-13 is 37.15 mW at 144 MHz, against the plan's
31.04 x 1.2 = 37.25 mW and the goal of 38.0 mW. Per line that is 619 nJ,
against 621 nJ in release 1.1. The cell area of the sign-off grew by 1.3%,
from 907,699 to 919,310 um2, with the carry and adder registers and the
repair at the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part (``scripts/power_units.py``)
     - release 1.2, 120 MHz (mW)
     - signoff-13, 144 MHz (mW)
   * - flip-flops
     - 13.3
     - 15.93
   * - clock tree and gates
     - 5.8
     - 6.94
   * - SRAMs
     - 8.6
     - 10.26
   * - other cells
     - 3.3
     - 4.03
   * - total
     - 31.04
     - 37.15

Whole runs
----------

signoff-14, ``SIGNOFF_ARGS=--record make signoff`` on commit f7de6c5 from an
empty build folder, rebuilt the final DEF of layout-trial-12 to the bit and
gave::

   PASS  bench        15 of 15 items passed, 121 s
   PASS  slack        42 of 42 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  gatesim      22 of 22 items passed, 564 s
   PASS  power        4 of 4 items passed, 629 s
   PASS  rtl          7 of 7 items passed, 871 s
           note: not a full proof: 130 of 29555 compare points rest on 20000 random cycles ...
   PASS  ir           2 of 2 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 1010 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=37.349 period_ns=6.944 setup_slack_ns=0.20645 hold_slack_ns=0.087917 ...
   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clocks check read the output registers' advance as the largest port
skew at the slow corner, 0.235 ns against its 0.5 ns
(``u_front_stitcher.out_data[2]``). The mutant check caught 28 of 30 and 16
of 20 in control logic. Five of its six survivors are those of release 1.2
(10, 11, 96, which was 95, 104 and 110). The new one, 91, inverts the front overlap's
add enable in its sum gate's enable, so that C[-2] misses the first product
of every window line. The bench's estimates do not show it. The activity
check fails on it and on four more of the six (activity-mutants-2), and the
correlator carry check fails on the same change made in the RTL
(mutant-91-rtl). The project's own checks of ``make signoff`` passed, with
the line-loop seeds open as before (endlag 21 of 24).

signoff-15, ``SIGNOFF_ARGS=--release make signoff`` on commit 065d638 (the
record of signoff-14 and documents) from an empty build folder, rebuilt the
same final DEF to the bit and gave the same figures::

   PASS  bench        15 of 15 items passed, 144 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Its mutant check left the same six survivors, and its own checks passed with
the line-loop seeds open. The kit's extra DRC rules passed on the same
layout (drc-extra-3, run records, extra DRC rules of the kit).

Not run here: the 120 MHz figures of this layout came from timing-120-2, a
partial run (slack and power) with the 120 MHz constraints in a scratch
copy, and no whole sign-off run was made at 120 MHz.
