Reset term of the clock gates
=============================

Every clock gate of release 1.1 opens while its domain's reset is asserted
(``enable | ~reset_n`` in the clock gate wrapper), and the wrapper gave a
simulator's reason for it. The registers behind the gates that have a reset
take it asynchronously and need no clock for it in silicon, so the term was
taken out on a trial to find out what needs it.

Trial without the term
----------------------

Commit 791bcce removed the term from the wrapper and its 46 instances. The
testbench had first been given a start with both resets high for four cycles
(commit e043633), so that each synchronized reset falls once. Without that
start the reset is low from the first cycle, the synchronizer's output never
falls in the simulation, and the registers behind a closed gate never see
their asynchronous reset, while in silicon the reset acts as a level. With the
start, the RTL passed every bench run.

The whole sign-off run of that commit from an empty build folder (run
gate-reset-1, stopped in the DRC check after every other check had ended) then
failed two checks::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_back_correction.u_sram.u_macro/A_DOUT[49] 66.69 fF (at most 64)
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload,seed=1: fails from seed1, seed2, seed3:
         front line 0 pixel 0: valid 1 start 1 data 1529, expected 1 1 1829
         fail final/test=workload,seed=1: fails from seed2, seed3:
         back line 3 pixel 0: valid 1 start 1 data 1313, expected 1 1 1443

The gate-level runs start from random register values, and the RTL bench runs
from zeros. Run from random values as well (``+verilator+rand+reset+2``, 16
seeds on each of the runs ``workload``, ``core_reset``, ``silhouette`` and
``load``), the RTL without the term failed 28 of 64 runs, always at pixel 0 of
the first line that the bench judges on a side.

Cause
-----

The stitcher's overlap weight and difference have no reset. Every output pixel
reads the weight, which is zero outside the overlap, but the overlap gate
opens only inside the overlap and for one cycle after it, to load that zero.
After power-up the weight therefore keeps its random value until the end of
the first overlap, and the first line is stitched with it. With the term the
gate is open during the reset, when the weight's next value is zero.

With the term still out and the weight, its copy and the difference given an
asynchronous reset (a probe only, not committed), the same 64 runs from random
values all passed. The registers behind the other 93 gates were not examined
one by one, and a probe from random values only finds what its runs happen to
read, so the term was restored on every gate (commit 0a12807). The
specification (Clocks, resets and modes) and the wrapper's comment now give
this reason. The RTL of release 1.2 is that of release 1.1 apart from the
comment, and the start of the testbench with both resets high stays.
Without the term the workload power was 31.32 mW against 31.04 mW with it.
The whole layout moved between the two, so the difference does not measure
the term.

SRAM data output load
---------------------

The electrical failure is a placement weakness that the trial exposed. The
capture flip-flops are fenced in a strip of three rows in front of each SRAM,
the width of the SRAM, but the placer pulled ``capture[49]`` of the back
correction memory 586 um along the fence towards its loads, and sign-off
reads the view's limit on the SRAM data outputs as 64 fF. The flow's repair
leaves these nets alone, because the layout tool reads the same limit as
0.064 fF, which no load meets. Release 1.1 has its worst data output 163 um
from its capture flip-flop, inside the limit.

A placement step that puts each capture flip-flop under its data pin after
global placement, inside its fence, was tried on the RTL with the term
restored (run place-capture-1, a whole sign-off run stopped after the power
check). It brought every capture flip-flop within 45 um of its pin and passed
the electrical check, but the layout around it moved: the workload power rose
from 31.04 to 31.30 mW, over the goal of 31.1 mW, and the setup slack fell
from +0.639 to +0.444 ns on the overlap correlator's sums, which the step
does not touch. The step was therefore not taken into release 1.2, whose
layout is that of release 1.1. The weakness stays listed: a change that moves
the placement can put a capture flip-flop far enough from its pin to break
the limit again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - worst data pin to capture flip-flop (um)
     - releases 1.1 and 1.2
     - gate-reset-1 (no term)
     - place-capture-1
   * - front and back correction
     - 117, 158
     - 113, 586
     - 44, 41
   * - line banks 0 to 3
     - 156, 155, 114, 132
     - 221, 128, 135, 111
     - 45, 41, 44, 39
   * - workload power
     - 31.04 mW
     - 31.32 mW
     - 31.30 mW
   * - setup slack, slow corner
     - +0.639 ns
     - +0.494 ns
     - +0.444 ns
