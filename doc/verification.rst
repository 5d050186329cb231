Thunderbird-RFE verification
============================

The top-level testbench ``rfe_tb`` drives ``rfe_top`` as ``dut`` through its
ports only and compares every output against a bit-exact reference model.
Both were written from the specification and the interface document, not
from the RTL.

Testbench
---------

The bench consists of three files:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``tb/rfe_model.sv``
     - reference model (package ``rfe_model_pkg``): correction, resampler,
       line banks with their written flags, stitch, overlap and silhouette
       correlations, estimate, servo, estimation windows, commit point,
       loads, resets and the register map
   * - ``tb/rfe_scene.sv``
     - scene generator (package ``rfe_scene_pkg``) and the resampler taps
   * - ``tb/rfe_tb.sv``
     - clocks, AXI4-Lite master, line driver, output and ``irq`` monitors,
       and the tests

``clk`` runs at 8.333 ns unless ``+period_ns`` gives a period, as the sign-off does with the 6.944 ns of the 144 MHz grade. ``aclk``
toggles on every rising edge of ``clk``, so its rising edges coincide with
every other ``clk`` rising edge. Inputs and AXI requests change on falling
edges of ``clk`` and outputs are sampled there, so no input changes on an
active edge.

The model works one line at a time. At each accepted line start the bench
renders the input line, the model takes the configuration, the live delays
and the taps as they stand and computes both stitched lines, and the bench
then sends the pixels. At line cycle 2,250 the bench calls the model's commit
point, which closes a window or applies a pending load. The model takes every
AXI write when its response arrives. Writes that set the configuration of a
line are placed in mid-line, correction words in the blanking and taps before
the commit point, so the model never depends on a write whose timing the
interface leaves open.

Scene
~~~~~

The scene is a belt with a band-limited texture (six plane waves per side)
and dark products with smooth outlines, each 20 to 80 pixels wide and 20 to
60 lines long. Strip B of each side sees the belt point that strip A shows at
overlap pixel j at its own pixel j + delta, and the back side sees every
point a fixed number of lines earlier than the front. The correct delays are
therefore 32 delta for each strip-B delay and 64 times the back lead for the
line delay. Each input pixel has its own gain (440 to 599) and dark offset
(0 to 63), and the raw pixel is the scene value with that gain and offset
undone, so the correction restores the scene. The taps are cubic convolution
weights (a = -0.5) rounded to signed 10-bit with 8 fraction bits and summing
to 256.

Products are kept out of the overlap, because an edge that leaves the
57-pixel correlation range at one lag and not at another biases the fit by up
to 5/32 pixel. The ramp at a product edge carries no texture, so that both
sides count the same product pixels against ``THRESHOLD``. All scenes are
generated in SystemVerilog from ``+seed``, and the bench reads no files.

The scene of ``axi_reset`` adds a stripe along the belt, 300 levels lighter
than the belt from position 963 to 1063, with a 4-pixel ramp at each edge. Its
rising edge lies on overlap pixel 2, the first gradient that the overlap sums
take, and its falling edge lies beyond the overlap. Both strip-B delays of
that run start one pixel above their correct delays, so both overlap
correlations peak at lag -1 and the fit reads C[-2]. The first product of
C[-2] in each line, gA[2] gB[0], then falls on the stripe's edge, so a sum
gate that misses that product in every window line changes ``FRONT_ESTIMATE``
or ``BACK_ESTIMATE`` by several LSB. The edge biases both estimates, which
does no harm in that run, because the AXI reset turns the servos off before
the window closes.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - every output cycle
     - valid, start and data of both sides equal the model, data 0 while
       valid is low, stitched pixel k in cycle c + 82 + k
   * - back valid
     - low for the lines whose two source banks were not both written since
       the core reset, and for the lines that read a line cut short or the
       line that started early in it
   * - latency
     - last input pixel to last stitched pixel, measured on every line and
       side, must be the same on all of them
   * - registers
     - ``LIVE_*``, ``*_ESTIMATE``, ``STATUS`` and ``LOAD`` equal the model
       after every commit; the estimate value is masked when it is rejected
   * - ``irq``
     - equals the OR of the enabled ``STATUS`` bits after every commit
   * - responses
     - OKAY, SLVERR and DECERR as the interface gives them
   * - ``scan_out``
     - 0 in functional mode

The bench prints its progress, then these figures and ``BENCH PASS`` or
``BENCH FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - figure
     - meaning
   * - ``line_cycles``
     - line period sustained with every check passing (2,400)
   * - ``latency_cycles``
     - largest latency over all lines and both sides
   * - ``update_cycles``
     - largest time from line cycle 2,047 of a window's last line to the
       rise of ``irq``, with only ``UPDATE`` enabled

Each mismatch is reported with ``$error``. Verilator stops at the first
``$error`` unless the run is given ``+verilator+error+limit+N``. The
simulator carries on, and the bench then stops itself after eight
mismatches.

Runs
----

Each run is one ``+test`` with its seed. The scene of most runs has the
correct delays 22 (front), -40 (back) and 120 (1.875 lines).

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - run
     - what it does and checks
     - rule or review case
   * - ``workload``
     - sustained lines with all three servos on (gain shift 1), three
       windows, every output and register checked; gives the figures and
       the activity for power
     - line timing, latency, review case 2
   * - ``converge``
     - front 2 pixels low, back 2 pixels high, line delay 1 line high; two
       windows at gain shift 0, two at gain shift 2; each delay must end
       within one LSB of the correct delay
     - estimate, servo, review case 1
   * - ``endlag``
     - overlaps 1.75 pixels off ((LAGS-1)/2 - 0.25 at LAGS = 5) and the
       line delay 1.75 lines low (correct 176); the first estimates must be
       end-lag peaks, then as ``converge``
     - estimate step 3, review case 4
   * - ``residual``
     - at every gain shift 0 to 4, a load one LSB off (alternate signs per
       loop and per shift) and one window; the delays must stay within one
       LSB
     - servo, review case 5
   * - ``core_reset``
     - core resets in mid-line at line delays of 3.0 and 1.0 lines, with
       correction writes in flight; SLVERR and ``STATUS[31]`` in reset; an
       AXI read and write in the first ``aclk`` cycle after release; first
       starts 0 to 9 cycles after release (only 8 or more are taken); a
       reset with live delays away from the initial delays and a new
       correction word 0; a load pending over a reset; the first window
       after release; the tables read back; then, with no lines, core
       resets from 8 cycles before to 20 cycles after a correction read or
       write is presented, each access completing with OKAY and taking
       effect or answering SLVERR and leaving the word as it was; then
       ``rst_n`` pulses of one ``clk`` cycle and shorter (see Short core
       resets)
     - resets, line acceptance after reset, core reset during a memory
       access, review cases 6, 7 and 8
   * - ``axi_reset``
     - AXI reset in mid-line with correction writes in flight and a load
       pending; ready signals low in reset; an access in the first cycle
       after release; reset values; the pending load is cancelled; the
       next line takes the reset configuration; the tables read back;
       strip-B delays one pixel high and the belt stripe (see Scene), and
       both overlap estimates of the window must be fits at lag -1 (-48 to
       -17)
     - resets, review case 8, overlap sum gates
   * - ``load``
     - a load written between the commit point and the next start (new
       phases and taps from the line after next); line-delay loads of 20,
       250, 0 and 255 (clamped, ``LOAD_CLAMPED``) and 64 and 192; a load of
       the correct delays in mid-window, whose window must be discarded
     - delays and loads, review cases 3 and 7
   * - ``ordering``
     - read and write presented in one ``aclk`` cycle to ``THRESHOLD``, to a
       taps word in mid-line (unused bits) and to correction words in the
       blanking, after an AXI reset, after a read and after a write; field
       clamps, byte strobes, read-only and unmapped addresses, ``STATUS``
       clearing and ``irq``; ``rready`` and ``bready`` held low for three
       cycles on a register, a correction word and an unmapped address, with
       the response checked to stay valid and unchanged
     - AXI behaviour, memory words
   * - ``extremes``
     - a scene whose correct front strip-B delay (4.5 pixels, 144) and line
       delay (3.4 lines, 218) lie above their ranges; strip-B delays -128
       and 127 and line delays 64 and 192 in four combinations, including
       clamped resampler indices; taps of a gain of 1.56 for the back phase
       over two lines, so that resampled pixels saturate; front and line
       servos at gain shift 0 from 118 and 180, whose window must end at the
       upper clamps (2,047 and 3,087) with their ``*_CLAMP`` bits (6 and
       14); the last line of the next window cut short at pixel 1,500, after
       which nothing may be committed, the back lines that read the cut line
       or the early line must not be sent, and the next back line must be
       sent and equal the model
     - resampler, line delay, servo clamp, pixel streams
   * - ``silhouette``
     - line delay correct (2.0 lines, both sides alike) and three products
       entering the view through the whole window, line servo at gain
       shift 0; the line delay must not move
     - silhouette correlation
   * - ``silhouette_ramp``
     - the review case: line delay correct, both sides alike, one product
       whose count in one bin rises by one pixel a line through the whole
       window, line servo at gain shift 0; the line delay must not move
     - silhouette correlation, review case 12

The bench has two more runs, which the sign-off does not run:
``lags_commit`` (see Estimate schedule check) and ``line_bias``, a measurement
of the line estimate at a correct fractional delay that ``make
line-bias-probe`` runs over 15 scenes and prints (run records, line-loop
accuracy).

Building and running
--------------------

The sign-off command builds the bench with Verilator (``--binary --timing``)
from the files in ``design.json`` and runs it once for each entry of the
bench's plusargs. To run one test yourself, build the same files with
Verilator and start the binary from the project root, for example with
``+test=core_reset +seed=5``.

Four-state bench
----------------

The four-state bench (``tb/four_state_tb.sv``, ``make four-state``) runs the
RTL in the simulator with the kit's SRAM models. Pixel data and AXI inputs are
unknown wherever they are not qualified, and no control output may be unknown
once the resets have been released. The bench then steps both resets and
follows the three reset outputs (the core reset, the AXI reset, and the core
reset as the AXI domain sees it) one ``clk`` edge at a time, against rows of
expected levels:

* with ``test_mode`` low, the core reset asserts on the second ``clk`` edge
  and is released on the fifth, the AXI reset moves on the second ``aclk``
  edge, and the AXI domain's view asserts with the core reset, before any
  ``aclk`` edge, and is released on the second ``aclk`` edge after it;
* a ``rst_n`` pulse of one ``clk`` cycle, on each ``aclk`` phase, must hold
  the core in reset for exactly four ``clk`` cycles;
* with ``test_mode`` high, all three must follow the reset ports before any
  clock edge.

The bench raises ``aclk`` one delta cycle after ``clk``. When the core reset
is released on an ``aclk`` edge, the view can take that edge in simulation,
which hardware does not, so the view is not compared in the two cycles in
which either level can be seen. The bench ends with ``FOUR-STATE PASS`` or
``FOUR-STATE FAIL``. It is not one of the sign-off command's bench runs, so
its cycles do not count towards the sign-off coverage.

Activity check
--------------

No output of the block depends on whether a clock gate is open or a memory
is enabled in an idle cycle, so the top-level testbench cannot see a gate
that opens too often, a memory enabled outside its accesses or a gated clock
on the wrong edge. The activity check (``tb/activity_tb.sv``, ``make
activity``) counts them against the specification's figures (sections
Memories and Clocks, resets and modes). It reaches inside the design: a probe
is bound to every ``sg13g2_slgcp_1`` cell and to every SRAM macro, so it finds
the 95 gates and the six memories by their instance names in the RTL, in the
sign-off command's flat mutated netlist and in the final netlist alike. The
check fails when a gate or a macro is missing, doubled or left over. From
release 2.1 the final netlist also holds 53 spare clock gates
(``spare_open00_slgcp_0`` and on), which the check counts apart. No rule
names them, so they must stay closed in every span. On the netlist of the
release 2.1 layout the check found the 95 gates and the 53 spare ones and
passed. With the enable of ``spare_open00``'s gate forced high once the
checks start, it failed in every span (run activity-spare-fault). That run
forced the pin from a module given to the simulator beside the bench, which
is not part of the project, so no make target repeats it.

The probe of a gate counts the rising edges of ``GCLK`` and checks that each
falls on a rising edge of ``clk``, or of ``aclk`` for the register file. The
probe of a macro counts the cycles with ``A_MEN`` high and those with
``A_WEN`` high as well. An unknown gated clock edge, enable or write after
the reset fails the check. The testbench then runs these phases and compares
the counts over each span with the rules below. A gate without a rule for a
span must not open.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - phase
     - rules
   * - tables
     - 64 tap and 2,048 correction writes with the core idle: the
       correction memories enabled in every fourth cycle and bank 0 in every
       other cycle, plus one cycle for each write; the write word gates
       within their range for each write
   * - single accesses
     - one access of each kind (register read, configuration write, status
       write, correction read and write on each side, tap read and write)
       in a 128-cycle idle span, against the idle counts plus that access
   * - steady lines
     - 84 lines, one every 2,400 cycles, with one register read in each;
       lines 2 to 83 against the table of edges per line, with the back
       output sent from line 4, the windows of lines 9 to 72 and from line
       81, and the banks of the reset line delay of 2.0 lines
   * - repeated starts
     - starts on 40 cycles in a row, then the rest of the line; the
       qualifier delay lines of the correction units and resamplers against
       a model of their stages
   * - whole run
     - every gated clock edge on an edge of its domain clock

The model of the qualifier delay lines follows the interface: a start with
valid is accepted, valid stays high for the 2,048 pixels after the last
accepted start, and a delay of 4 or 10 stages (the correction unit and the
resampler) is clocked exactly in the cycles in which a stage changes. On a
steady line this gives 9 and 21 edges. The repeated starts are there because
a gate that also opened for a start while every stage already holds a start
differs from the specified one only when a start stays high for ten cycles.

``make activity`` prints its progress and ends with ``ACTIVITY PASS`` or
``ACTIVITY FAIL``. ``make activity-fault`` plants a fault, the front
correction memory's enable forced high after the reset, and sees the check
fail on the memory's enabled cycles. ``make activity-final`` runs the same
testbench on the final netlist with the kit's cell models, from a random
start of every flip-flop, because the cell models keep an unknown state where
the RTL resolves it on the first gated clock edge. ``make activity-mutants
MUTATED=... MUTANTS="..."`` runs it on the sign-off command's mutated netlist
with each mutant number given, four runs at a time, and reports for each
whether the check fails.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - run
     - result
     - time
   * - ``make activity``, RTL, in signoff-10 (release 1.2, commit 7f3cbfe)
     - pass, 239,756 cycles
     - 70 s with the next row
   * - ``make activity-final``, final netlist, in signoff-10
     - pass, 239,756 cycles
     - see above
   * - ``make activity-fault``, RTL of release 1.2
     - fails as it should
     - under 10 s
   * - the RTL of commit 791bcce built with Verilator, the same testbench
     - pass
     - 50 s build, 8.5 s run
   * - ``make activity-mutants``, the five survivors below, on the mutated
       netlist of the RTL of release 1.2
     - 4 of 5 fail
     - 12 s

Commit 791bcce is the trial without the clock gates' reset term (run
records, reset term of the clock gates).

On commit 791bcce, whose gates stayed closed during a reset, the first run
of the final netlist started every flip-flop unknown and failed with unknown
edges on the stitchers' overlap gates and the peak servo's sequencer gate. The overlap gate's enable reads the weight register
behind it, which has no reset: the RTL loads it on the first edge of the
unknown gated clock, while the cell models keep it unknown. The sequencer
gate was not traced further. With every flip-flop started at a random value
the run passes with every count as in the RTL.

Mutants
~~~~~~~

The sign-off command's mutant check caught 28 of 30 mutants drawn over all
modules and 17 of 20 in control logic, with three more proved equivalent and
replaced, in release 1.1 (signoff-9), on commit 791bcce (``signoff run
signoff/rfe.toml --only design,bench,mutants``) and in release 1.2
(signoff-10). The same five survived each time. The activity check is not a sign-off bench run,
because it reaches inside the design, so these figures stay as they are, and
the table gives what the activity check adds on the mutated netlist of the
RTL of release 1.2 (``make activity-mutants``):

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - activity check
   * - 10
     - front correction SRAM enable stuck at 1
     - fails: the memory enabled in 29,576 of 29,576 cycles of the tables
       phase, against 8,418
   * - 11
     - clock inverted at the CLK pin of the front profile's counts gate
     - fails: all 1,376 edges of that gated clock fall on falling edges of
       ``clk``; the count of edges is right
   * - 95
     - ``start_line[0]`` stuck at 0 in the front resampler's qualifier gate
       enable
     - fails: 60 edges over 40 starts in a row, against 30; on steady lines
       the count is right
   * - 104
     - ``window_tail`` stuck at 1 in the back resampler's window gate enable
     - fails: the window gate open in every cycle, 29,576 in the tables
       phase against 0
   * - 110
     - the line delay's write word without its reset
     - passes, see below

Mutant 11 changes nothing at a port, a register read or a macro pin in a
simulation without delays. The counters then load at the falling edge in the
middle of the cycle in which their gate is open, with the same data as at the
rising edge that ends it, and the silhouette correlator reads them only in
the 16 cycles after the last bin of a line, when that gate is closed. Only
the gated clock itself shows the change, and in the layout it would turn the
paths into and out of the counters into half-cycle paths.

Mutant 110 cannot change any port, register read or macro pin, with or
without delays. The write word is read only in a cycle that writes a pixel
word to a line bank, such a cycle needs a back line being written, and a
line is written only from a back line start, which loads the word with 0 on
the same edge. From a core reset to the next back line start the word is
therefore never read, whatever it holds. It stays a survivor.

Release 3.0's RTL draws other mutants. The check caught 27 of 30 over all
modules and 17 of 20 in control logic (3 proved equivalent and replaced, 1
set aside by the sign-off's rule), with the bench of release 3.0 and with the
bench before its short-reset scene alike (run records, release 3.0). The
survivors are release 2.2's under new numbers: 10, 12, 97 and 105 (2.2's 10,
12, 96 and 104), on which ``make activity-mutants`` fails, 112 (the line
delay's write word without its reset, 110 above) and 11 (the early-start
toggle without its reset, see Early-start event), which no simulation can
see. Mutant 109, the open-in-reset term of a clock gate, was set aside.

Over all 53 mutants of the run on commit 791bcce the activity check fails on 28: four of the
five survivors, 21 of the 42 that the testbench catches, two of the three
that hang it, and one of the three proved equivalent. That one, mutant 103,
opens the register file's read data gate in every ``aclk`` cycle after a
read, where the register loads nothing new. Of the other 25, 22 are caught
or hang the testbench, two are proved equivalent and one is mutant 110.

Writing the counts showed three places where a gate opens more often than
its registers need, which the specification now states as they are. The
line delay's packing lane 1, where the lane ring rests between lines, loads
in every idle cycle (760 edges a line against 410 for lanes 2 to 4). The
correction capture gate also opens after AXI writes, and the line delay's
read data gate after tap writes. The overlap sums' gate opens for 63 cycles
of a window line, while each lag adds 59 products (j = 2 to 60 at h = 2). Each costs power only, and none was changed in release 1.2.

The check has these limits. It counts edges per span and does not place each
edge in its line cycle, except for the sequencer's bound and the alignment
with the domain clock. The lines run at the reset line delay and window
only, the memory accesses are made with the core idle, and no reset is
applied in mid-line, so the rule that every gate opens during a reset is
not checked by this bench. The gate-level runs from random starts of the
sign-off's bench fail without it (run records, reset term of the clock
gates).
The write word gates and the register file's read data gate for memory reads
are held to ranges (5 to 8, 4 to 8 and 4 to 6 cycles), because the wait for
a memory slot and the crossing of the acknowledge vary. Line 1 and the lines
of the repeated starts are checked only where the table above says so.

Correlator carry check
----------------------

For the 144 MHz grade every correlator sum is split at bit 15. The lower half
adds each product's low 15 bits and keeps its carry in a register, and the
upper half adds that carry in the next cycle, so a sum is complete one cycle
after its last product. A sum gate that closed with the last product would
lose that carry and leave the sum 32,768 too small, which the top-level
testbench would see only through an estimate. The correlator carry check
(``tb/correlator_carry_tb.sv``, ``make correlator-carry``) therefore drives
the two overlap correlators and the silhouette correlator alone, as the top
level does: a stream of 2,048 pixels and one pair of profiles in each line,
the window flag taken at the line start, and a one-cycle clear after the
commit point. Every sum is compared with the model's own line functions
(``overlap_line`` and ``silhouette_line``) on the same line data after each
line, at the end of each window and after each clear.

Over 86 lines in ten windows, the last line of a window sets the last product
and the lower half ahead of it: -100 at 5,000 and +100 at 32,700, which both
carry, -100 at 50, which borrows, sums that cross zero, the largest products
and a discarded window. Random lines, some of them saturated, fill the rest.
In the overlaps only C[+h] has its last product in the gate's last cycle, so
the set lines act on that lag. The silhouette's last products all come at bin
15. You can change the random lines with ``CARRY_ARGS=+seed=N``. The run
takes under a second and ends with ``CORRELATOR CARRY PASS`` or ``CORRELATOR
CARRY FAIL``.

``make correlator-carry-fault`` copies the three units into the build folder,
masks each sum gate's enable with its product window so that the gate closes
with the last product, and passes only if the check then fails with a sum
exactly 32,768 too small. It fails with 203 mismatches. The check cannot see
a carry register that is not cleared with the sums, because after a correct
last cycle the carry is always 0 before the clear. The check holds the clock
gates' test enable low and runs the module's five lags only.

Estimate schedule check
-----------------------

The commit point copies the three estimates of a closing window, so the peak
servo must have finished all three by then. An estimate that is rejected or
peaks at an end lag ends early, and each pair of overlap lags lengthens the
overlap estimates, so the margin shows only at every ``LAGS`` with fits in all
three estimates.

The bench and the model are built at ``LAGS`` 7 or 9 with the define
``RFE_LAGS`` (for example ``+define+RFE_LAGS=9``), which sets the model's lag
count and the top's ``LAGS`` parameter. Without it the model has 5 lags and
the top is instantiated without a parameter, as in the netlists.

The run ``lags_commit`` starts from power-up with identity correction words
(gain 512, offset 0), taps 0, 256, 0, 0 in every phase, ``WINDOW`` 64,
``THRESHOLD`` 1000, both minimum peaks -2^29, ``CONTROL`` 0 and an initial line
delay of 64, and sends a line every 2,400 cycles. Each line has a dark product
(level 100 on a belt of 3,000) at the start of bins 0 to 6, whose width follows
a random walk of up to 20 pixels a line drawn from ``+seed``, and back line u
shows the products of front line u + L. The belt carries the texture and the
strip-B offsets of the other scenes (correct delays 22 and -40), so that both
overlap estimates are fits. L is 2 lines in the first window, which gives
S[0] = S[2] and a line estimate of +64 (``0x80000040``), and the run checks that
figure beside the model. L is then 1, 3, 0 and 2.25 lines, so that every
window's line estimate differs from the one before (0, +128 at the end lag, -64
and a fit), and a commit of the previous window's estimate shows in every
window. After each commit the bench compares the three estimate registers with
their end-lag and reject bits, ``STATUS`` and the live delays with the model.

The schedule check (``tb/estimate_schedule_check.sv``) is bound into the peak
servo, so it runs on the RTL only, and is given to the simulator by the make
targets below. It numbers the line cycles from the accepted start (line cycle
1), takes the estimate start on ``clk`` and the end of each estimate on the edge
of the sequencer's gated clock that stores its result. At every commit that
applies a window, all three estimates must have ended after the estimate start
of that line and in a cycle before the commit. It prints the schedule of each
window and ends with ``ESTIMATE SCHEDULE PASS`` only if at least one window was
committed and none too early.

``make lags-commit`` runs ``lags_commit`` (seed 12), ``converge`` (seed 2) and
``silhouette`` (seed 10) with the schedule check at ``LAGS`` 9 and 7, and on the
default build at 5, one simulator thread each. It fails unless every run prints
``BENCH PASS`` and the schedule check's pass line for its ``LAGS`` within 300 s.
The nine runs took 12 s in run lags-commit-1. In ``lags_commit`` the windows
with three fits gave this schedule there:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - ``LAGS``
     - estimate start
     - front done
     - back done
     - silhouette done
     - commit
   * - 5
     - 2,130
     - 2,165
     - 2,200
     - 2,237
     - 2,250
   * - 7
     - 2,122
     - 2,161
     - 2,200
     - 2,237
     - 2,250
   * - 9
     - 2,114
     - 2,157
     - 2,200
     - 2,237
     - 2,250

``make lags-commit-fault`` runs ``lags_commit`` at ``LAGS`` 9 on a copy of the
RTL whose line timer starts the estimates at line cycle 2,130 at every
``LAGS``, and passes only if the run fails on the first window's
``LINE_ESTIMATE`` and on the commit before the silhouette estimate. The
silhouette estimate then ends at line cycle 2,253, after the commit at 2,250.
The first commit takes a result register that has no reset and was never
written, which reads as unknown (``0x80000xxx``), and every later window whose
line estimate is a fit reports the line estimate of the window before. The
end-lag window ends its silhouette estimate at 2,230 and is committed right
(run lags-commit-fault-1).

``endlag`` cannot run at ``LAGS`` 7 or 9, because its overlap offsets are end
lags only at 5.

Spare field report
------------------

The spare-field report (``flow/spare_report.tcl``, ``make spare-report``)
reads the routed database and the placement stage's list of spare cells. It
fails when a listed spare cell is missing, has another cell type, has moved
or is no longer kept from repair, when a functional input is not on a tie
cell of its inactive value, when a spare gate's enable does not come from its
first flip-flop or its test enable differs from the other gates', when a
spare flip-flop is off the scan chains, or when a cluster is off the clock
tree that the list names. It also gives each cluster with its place and
clock, and the standard-cell row point farthest from a cluster.
``make spare-report-fault`` removes one spare cell and resizes another in a
copy of the database, and the report names both and fails. CI runs the
report on the placed design, ``make signoff`` on the routed one.

The trial change in spare cells has a bench of its own, ``load_flag_tb``,
which the trial's patch adds to a copy of the testbench (run records, trial
change in spare cells). ``make spare-trial-sim`` runs it on the trial's
netlist, and ``make spare-trial-sim-fault`` sees it fail on the release's.
The trial's sign-off configuration runs ``equiv`` and ``rtl`` against the
synthesis of the patched copy. The trial flag drives no output, so those two
checks show that the trial leaves the block's function as it was, and only
the load-flag bench checks the flag itself. ``make spare-report-trial`` runs
the spare-field report with the trial's used cells, and
``make spare-report-trial-fault`` sees it fail with the last used cell left
out of the list. ``make activity-open-fault`` sees the activity check fail on
the final netlist when a spare gate that stays closed is named as opened.

Early-start event
-----------------

The bench of release 2.2 added the early-start scenes as a patch. Release 3.0
has them in the bench itself, with ``ID`` read as 0x52464503. The model names
``STATUS[3]`` ``START_EARLY``. The driver predicts the bit from the accepted
start times alone: a start less than 2,250 cycles after the accepted start
before it, since the core reset was last released, is early, and an early
start in the cycle after another is the same event. ``start_gap`` gives the
distance to the next start and ``start_hold`` keeps a start high for several
cycles, each cycle a start of its own. The scenes are in four of the eleven
runs.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - scene
     - checks
   * - ``ordering``
     - reads of 0x000, 0x100, 0x1000, 0x2000 and 0x3000; starts 1,000,
       2,000, 2,249 and 2,250 cycles after the one before
     - ``ID`` 0x52464503, the memory words, DECERR with data 0; every
       ``STATUS`` bit and ``irq`` after each start, bit 3 set by the first
       three and not at 2,250; a write of 1 clears it, writes of 0x7FF7 and
       of 0x8 with byte 0 off do not; ``irq`` low with ``IRQ_ENABLE`` 0x7FF7
       and high with 0x8
   * - ``extremes``
     - the line cut at pixel 1,500; 2- and 3-cycle start pulses with the
       first cycle at both ``aclk`` phases; a start tied to valid for 2,048
       cycles
     - bit 3 set after the cut and after each pulse, cleared by a write and
       clear up to and after the next start; one event only while the start
       stays high; ``irq`` with ``IRQ_ENABLE`` 0x8
   * - ``core_reset``
     - the first access after each core reset; first starts 8 and 9 cycles
       after release; a 2-cycle start as the first after release at offsets
       7 and 8
     - ``STATUS`` [14:0] in the first access; the first start after release
       does not set bit 3; the pulse at offset 7 is not taken in its first
       cycle and leaves the bit clear, at offset 8 its second cycle sets it
   * - ``axi_reset``
     - an early start, then ``aresetn`` in that line
     - bit 3 and ``irq`` high before the reset; ``STATUS`` 0, ``ID``
       0x52464503, ``IRQ_ENABLE`` 0 and ``irq`` low after it, and still
       clear after the next start

On release 2.1's RTL these scenes failed ``ordering`` and ``axi_reset`` at
the ``ID`` read, ``extremes`` at ``STATUS`` after the cut line, and
``core_reset`` at ``STATUS`` after the two-cycle start at offset 8 (release
2.2's bench). These weaknesses are known:

- After a held start, or a start 2,048 to 2,399 cycles after the one before,
  the outputs are not compared for four lines, because the interface
  leaves those lines undefined and does not say which back lines count as
  written.
- A start at offset 0 after a core reset is driven one cycle late, at offset
  1, by the way the driver and the sequence share a clock edge. Both are
  ignored, so no check changes.
- Mutant 11 (``start_early_toggle`` never reset) survives. Without the
  reset the toggle never changes at a reset, and the change that the reset
  makes is exactly what the core reset view masks, so no output differs.

Short core resets
-----------------

Release 3.0 stretches the synchronized core reset to four ``clk`` cycles at
least, asserts the AXI domain's view of it together with it and releases
the view on the second ``aclk`` edge after it. The ``core_reset`` run
therefore ends with ``rst_n`` pulses shorter than the four cycles that
release 2.2 required, after the sweep of 8-cycle resets, which is
unchanged. The model is unchanged as well: the bench calls its reset and
its release one cycle apart. A one-cycle pulse set low in an even cycle is
sampled on the ``clk`` edge that raises ``aclk``, one in an odd cycle on the
edge that lowers it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - place
     - scene
     - checks
   * - between lines
     - six one-cycle pulses after the commit point, ending 7, 8 or 9 cycles
       before the next start, at both ``aclk`` phases, each 2 to 10 cycles
       after a correction write or read or a taps write or read is
       presented; the line before applies a load of a clamped line delay,
       and the initial delays are then changed
     - ``LOAD_DONE`` and ``LOAD_CLAMPED`` set by the load and cleared; with
       ``IRQ_ENABLE`` 0x7FFF, ``irq`` low from the clear to the next load;
       the access in flight and the first access after the pulse (a read of
       ``LIVE_LINE_DELAY``, a taps write, a read of ``STATUS``) answer OKAY
       with their effect or SLVERR without it, and ``STATUS`` [14:0] is
       unchanged; the start 8 cycles after ``rst_n`` rises is taken, the
       start 7 cycles after it is not; ``LIVE_*`` hold the changed initial
       delays and the estimates are 0
   * - in mid-line
     - one-cycle pulses at line cycles 1,100 and 1,101, with a back
       correction write and a taps read in flight
     - as above; both output valids drop in the line of the pulse
   * - in mid-line
     - ``rst_n`` low for a quarter cycle while ``clk`` is low, with a front
       correction write in flight
     - the write answers OKAY and takes effect, the line's outputs
       continue, and its commit point applies the load
   * - without lines
     - one-cycle pulses from 8 cycles before to 20 cycles after a front
       correction or taps write or read is presented; for each kind, a
       first pulse restarts the idle memory reads at each of four slots
       against ``aclk`` (928 resets)
     - each access answers OKAY with its effect or SLVERR without it; the
       word read back 4 ``aclk`` cycles after ``rst_n`` rises answers OKAY;
       once an access has answered OKAY with the pulse k cycles after it
       (k of 0 or more), it answers OKAY for every later k

On release 2.2's RTL (commit 3288a5d with the early-start patch, the bench
with ``ID`` 0x52464502) the run fails in the first two pulses. The first,
sampled with ``aclk`` rising, answers SLVERR for a correction write that
was written::

   read 0x1968 front correction write of word 301 after a short reset: 0x862a7dec, expected 0x822a79ec
   front line 0 pixel 1140: valid 1 start 0 data 2626, expected 1 0 2627

The second, sampled with ``aclk`` falling, is not seen by the AXI domain,
and the cleared toggles set the load's bits again::

   irq high after a core reset, with every STATUS bit cleared before it
   STATUS after core reset: 0x00000006, response 0, expected 0x00000000

Without the stop after eight mismatches the run gives 119, among them
reads that answer OKAY with the wrong word and writes that answer SLVERR
and take effect. On release 3.0 every run passes. Coverage and the mutant
check are the same as with the bench before: 99.86% of lines (1,414 of
1,416), 98.88% of branches (530 of 536), 27 of 30 mutants and 17 of 20 in
control logic (3 proved equivalent, 1 set aside), with the same survivors.
The run now simulates 771,000 cycles instead of 706,000, and the eleven runs
execute 189.7 billion instructions instead of 187.8 billion (1.0% more), of
which the sweep without lines takes 34,000 cycles. Nine changes made by hand to release 3.0's reset logic
show what the scene adds:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - bench before
     - this bench
     - four-state bench
   * - waiting access answers SLVERR without the held view
     - fails
     - fails
     - passes
   * - correction read-data gate open in reset
     - fails
     - fails
     - passes
   * - taps read-data gate open in reset
     - passes
     - fails
     - passes
   * - core reset stretched to three cycles
     - fails
     - fails
     - fails
   * - view taken from the synchronizer, before the stretch
     - passes
     - fails
     - fails
   * - view asserted on ``aclk`` edges, as in release 2.2
     - passes
     - fails
     - fails
   * - taken write not acknowledged through a reset
     - fails
     - fails
     - passes
   * - view released on the first ``aclk`` edge
     - passes
     - passes
     - fails
   * - view released on the third ``aclk`` edge
     - passes
     - passes
     - fails

The last two change no port in a way that the interface rules out: the
view still covers the core reset and the stages of the event toggles, and
an access still answers OKAY within four ``aclk`` cycles of ``rst_n``
rising.

Results
-------

These results are from the sign-off checks of the bench and coverage
(``signoff run signoff/rfe.toml --only lock,design,bench,coverage``) and of
the mutants (``--only mutants``). The column "before" is the run on commit
a957d8f, with the testbench before the directed cases below. The column
"after" is the run on the RTL of commit 6767845 with the testbench that adds
them. Two of the new cases fail (see Directed cases), and the coverage and
mutant checks need every run to pass, so the after run gives no figures for
them. The column "probe" is the same RTL and testbench with the two failing
comparisons relaxed in a copy that was not kept: the three back lines after
the cut are left unchecked, and the model takes a write that answered SLVERR
when the word reads back as written. The column "fixed" is the run on the
RTL of commit 2365d2b, which holds both fixes (see Directed cases), with the
testbench whose model no longer counts the early line as written. Its bench
was run with ``--only lock,design,bench`` and its coverage and mutants with
``--only coverage,mutants``. The bench is built with Verilator, and the
sign-off command notes when its eleven runs take over 40 s together,
because the gate-level and mutant checks then slow down.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - before
     - after
     - probe
     - fixed
   * - ``line_cycles``
     - 2,400
     - 2,400
     - 2,400
     - 2,400
   * - ``latency_cycles``
     - 18
     - 18
     - 18
     - 18
   * - ``update_cycles``
     - 211
     - 211
     - 211
     - 211
   * - runs passing
     - 11 of 11
     - 9 of 11
     - 11 of 11
     - 11 of 11
   * - time of the runs together
     - 38.4 s
     - 35.7 s
     - 37.9 s
     - 41.1 s
   * - line coverage (bar 90%)
     - 98.7% (1,255 of 1,271)
     - not judged
     - 99.8% (1,287 of 1,289)
     - 99.8% (1,299 of 1,301)
   * - branch coverage (bar 90%)
     - 98.0% (478 of 488)
     - not judged
     - 99.2% (488 of 492)
     - 99.2% (495 of 499)
   * - mutants caught, all modules (bar 26 of 30)
     - 29 of 30
     - not judged
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 18 of 20 (2 more proved equivalent)
     - not judged
     - 18 of 20 (2 more proved equivalent)
     - 18 of 20 (2 more proved equivalent)

``update_cycles`` is the commit point at 203 cycles plus the event's way to
``irq``, and the latency is the same on every line of both sides. The run
times depend on the load of the machine, which other jobs shared during all
four runs. In the fixed run ``extremes`` took 3.1 s and the other ten runs
38.1 s. The same ten runs took 39.9 s in a bench run on the same commit with
the testbench before the change, so the load alone moves the total by about
2 s. In the fixed run every output pixel, register read and ``irq`` value
that the bench compares equals the model.

The recorded whole sign-off run signoff-6 (layout of commit af5fd00, the
RTL and testbench of the fixed run) gave the same figures in its bench,
coverage and mutant checks, with the eleven runs taking 42 s together while
the layout flow's other checks ran beside them, and the bench passed at gate
level on the synthesized and the final netlist from all four starts (22 of
22 runs).

For release 1.1 the testbench, the model and the scene generator were held
exactly as above while clock gates went into the RTL (run records, power
recovery). The recorded whole sign-off run signoff-8 (commit d928377) and the
release run signoff-9 (commit e8e72bc) passed all 11 runs with the same
figures, and the gate-level runs on the synthesized and the final netlist
from all four starts (22 of 22). Line coverage is 99.9% (1,365 of 1,367) and
branch coverage 99.2% (513 of 517), at the same four places as before. The
eleven runs took 66 s together in signoff-8, beside the run's other checks.
The mutant check draws its mutants from the new RTL, and caught 28 of 30 and
17 of 20 in control logic, with three more proved equivalent. Of the five
survivors, two open a clock gate more often than needed (``start_line[0]``
stuck at 0 in a resampler's qualifier gate, ``window_tail`` stuck at 1 in its
window gate), which changes power and no output. One inverts the clock at the
profile counters' gate, which in a simulation without cell delays moves the
counters' load by half a cycle with the same data, so only timing could see
it. The other two are the SRAM enable stuck at 1 and the write word without
its reset, described below. No test was added for them, because the
testbench was held unchanged. The activity check (see Activity check) was
added afterwards and catches four of them.

Release 1.2 keeps the RTL of release 1.1 and changes the testbench in three
ways that keep every stimulus and check. The bench starts with both resets
high for four cycles, so that each synchronized reset falls once in the
simulation, the scene generator renders each product only over the pixels
that it can reach, and the AXI master is held with a flag instead of a
semaphore (run records, bench run time). The recorded whole run signoff-10
(commit 7f3cbfe) passed all 11 runs with the figures above, the gate-level
runs from all four starts (22 of 22), the same coverage (99.9% and 99.2%)
and the same mutant figures. The eleven runs took 66 s together there,
beside the run's other checks. Run one after the other on the same commit
under the same load, they took 65.8 s before the testbench change and
58.0 s after it, 7.3% fewer instructions, and the simulation of the clock
gates now takes 85% of the time.

Release 2.0 holds the testbench, the model and the scene generator of
release 1.2 unchanged, as the sign-off's lock check confirms, while the
estimators' sums and the peak servo's adder were split over two cycles for
144 MHz. The recorded whole run signoff-14 (commit f7de6c5) ran the bench at
6.944 ns and passed all 11 runs with the same ``line_cycles``,
``latency_cycles`` and ``update_cycles``, the gate-level runs from all four
starts (22 of 22), 99.9% of lines (1,387 of 1,389) and 99.2% of branches (518
of 522). The eleven runs took 42 s together. The mutant check caught 28 of
30 and 16 of 20 in control logic, with three more proved equivalent. The new
survivor, 91, inverts the front overlap's add enable in its sum gate's
enable, which opens the gate in every cycle but that of the line's first
product, so C[-2] misses that product in every window line. The estimates
on the bench's scenes do not move for so small a change at an end lag, which
is a weakness of the top-level bench. The correlator carry check fails on
the same change made in a copy of the RTL (103 mismatches, the 20 that it prints all in C[-2]),
and the activity check fails on the mutated netlist, as on four of the other
five survivors (run activity-mutants-2). The line-loop seeds gave the same passes as before.

After release 2.0 the testbench changes the scene of ``axi_reset`` (see
Scene), so that the top-level bench catches survivor 91. No run is added, and
every check of ``axi_reset`` is kept. The run now also checks that both
overlap estimates of its window are fits at lag -1. Both estimates of that
window are now -38 (``0x80000fda``), where they were 21 and 0, and the other
ten runs print the same lines as before. On the mutated netlist of signoff-15,
built as the sign-off command builds it, ``axi_reset`` passes without a mutant
and fails with mutant 91, which reads ``FRONT_ESTIMATE`` as ``0x80000fe0``
(-32) against ``0x80000fda``, while the other ten runs still pass with it. The
simulator gives the same result for ``axi_reset`` on that netlist. Mutants 7,
23 and 93, which ``axi_reset`` caught in signoff-15, still fail it, and so do
mutants 4 and 16 of the back overlap, which other runs caught first. Survivors
10, 11, 96, 104 and 110 still pass it (run mutant-91-bench). A copy of the
testbench with the old start delays fails the new check with estimates of 13
and -6.

The bench run bench-stripe-1 (``--only lock,design,bench``) passed all 11 runs
with ``line_cycles`` 2,400, ``latency_cycles`` 18 and ``update_cycles`` 211,
and its runs took 31 s together. Run in turn with the testbench before the
change, three times each on the same machine (run bench-stripe-time), the
eleven runs took 35.8, 46.0 and 43.4 s before and 36.4, 40.4 and 39.7 s after,
as the load of the machine moved. The instructions that they execute grew by
0.002% (3.7 million of 178.1 billion, about a millisecond), because the scene
generator now reads the belt level of each pixel from a table. The line-loop
seeds gave the same passes as before, ``endlag`` 21 of 24 and the other three
runs 24 of 24 (run line-loop-stripe). Coverage and the mutant check of the
sign-off were not run on this testbench.

Until commit d2bf649 two runs of the line loop failed on their own bounds,
``silhouette`` (a correct delay moved one LSB) and ``endlag`` (the line
delay ended 2 LSB off). The silhouette correlation was changed for them, and
the run records (line-loop estimator) give the cause, the probe and the
figures.

The scenes are drawn by the testbench's own 32-bit xorshift generator,
seeded from ``+seed``, so every simulator gives the same scene for a seed, and
each run prints a checksum of its scene (seed 3 gives ``ea770cf2`` under
Verilator and under the project's simulator). Until then the scenes were
drawn with ``$urandom``, and the seeds 20 to 29 on commit 33499d6 gave
``endlag`` 8 of 10 and ``converge`` 9 of 10.

``make line-loop-seeds`` runs ``endlag``, ``converge``, ``silhouette`` and
``residual`` with the seeds 101 to 124, which no sign-off run uses, under the
project's simulator, two runs at a time, in about 60 s. It prints the passes
of each run. It stands open only when its misses are exactly those that the
row ``line-loop-seeds`` of ``signoff/pending`` names, as run and seed with the
delay that each ends at, and fails on any other miss, a crash or a time-out,
another kind of miss of a named run, and a named run that passes.
``make line-loop-seeds-fault`` shows it failing when the back lead is 4/64
line off every run's target, and ``make line-loop-seeds-unlisted-fault``
failing, not open, with ``converge`` alone off on seed 105 beside the named
misses (run line-loop-seeds-2). It runs in ``make signoff``. On the testbench of commit a957d8f with the new
generator, and again in the whole sign-off runs (see the run table), it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - run
     - passing
     - misses
   * - ``endlag``
     - 21 of 24
     - seeds 112, 117 and 121 end at 178 against 176
   * - ``converge``
     - 24 of 24
     -
   * - ``silhouette``
     - 24 of 24
     -
   * - ``residual``
     - 24 of 24
     -

The misses come from the fit's quotient, which is truncated towards zero and
so leaves them 2 to 3 LSB high after the coarse windows (on seed 112 at 180 the
fit reads -2.86 and the estimate -2), together with a per-window noise of 0.7
to 1.1 LSB in 64-line windows. The two fine windows at gain shift 2 then move
the delay by a quarter of their estimate each. The blend of the scene's
fractional line delay (w = 48) adds window noise but moves the mean fit at the
correct delay by only +0.13 LSB (run line-loop-seeds-3, a model probe that
is not in the repository). A rounded quotient and a fit matched to a triangular peak were tried on
the model over the seeds 101 to 140 and did no better (157, 157, 137 and 130
of 160 runs pass for the specified fit, the rounded quotient, the triangular
fit and the triangular fit rounded), so the fit is unchanged. The run records
(line-loop estimator attempts) give the figures. This is a known weakness of
the line loop, not a difference between the RTL and the model. A window of
256 lines (``WINDOW``) instead of 64 should lower the noise, which was not
measured.

Directed cases
~~~~~~~~~~~~~~

Besides two ``default`` items and one arm of a select, the coverage before
left six places that no run reached. Each now has a directed case:

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - place
     - case
     - run
     - outcome
   * - resampler saturation above 4,095
     - taps of a gain of 1.56 for the back phase over two lines, which take
       276 resampled back pixels to 4,095
     - ``extremes``
     - every output equals the model
   * - line servo: a window's last line cut short before its commit point
     - the next start comes at pixel 1,500 of the window's last line
     - ``extremes``
     - nothing is committed; ``LIVE_*``, ``*_ESTIMATE`` and ``STATUS``
       equal the model
   * - line delay: abort of a cut-short line
     - the same cut
     - ``extremes``
     - the three back lines that read the cut line or the early line are not
       sent, and the next one is sent and equals the model (failed before
       commit 5d0d518)
   * - upper clamp of an integrator
     - front and line servos at gain shift 0 from 118 and 180 towards 144
       and 218
     - ``extremes``
     - integrators at 2,047 and 3,087 with ``STATUS`` bits 6 and 14, equal
       to the model
   * - core reset while a memory access waits
     - core resets from 8 cycles before to 20 cycles after a correction
       read or write is presented
     - ``core_reset``
     - every access completes as the interface requires (failed before
       commit 5d0d518)
   * - ``test_mode`` bypass of the reset synchronizers
     - both resets stepped edge by edge in functional mode and in
       ``test_mode``
     - four-state bench
     - ``FOUR-STATE PASS``

Each new check was seen to fail on a bad input, run in the simulator on a
copy of the RTL or of the bench that was not kept:

* the resampler saturating to 4,094: back pixels mismatch from the first
  saturated line on;
* the line integrator's upper limit at 3,086: ``LIVE_LINE_DELAY`` reads
  0x00000C0E against 0x00000C0F;
* the clamp status bit never set: ``STATUS`` reads 0x00000003 against
  0x00004043;
* the line delay's bank flag kept at a line start: the first back line that
  reads the cut line's bank is sent;
* the model counting the early line as written: the model sends back line
  161, which reads it, and the RTL does not (``valid 0 ... expected 1``);
* the check of the lines after the cut taking the whole lines of the delay
  unclamped (2 instead of 1 at 3.0 lines): it expects lines 160 to 162 not to
  be sent and finds line 162 sent in the model;
* the model told to close the window at the cut: ``STATUS``,
  ``FRONT_ESTIMATE``, ``LINE_ESTIMATE`` and ``irq`` mismatch;
* the reset synchronizer without its bypass: four mismatches in
  ``test_mode``, and with the bypass always on, six mismatches in functional
  mode.

The check of accesses met by a core reset failed on the design of commit
6767845 itself.

Two cases failed in the after run and in the RTL up to commit 0771c64. Both
are fixed in the RTL of commit 5d0d518, and both pass in the fixed run:

* ``extremes``: after the cut, back line 161 differed from the model in
  pixels 0 to 3. At the line delay of 3.0 lines it reads the stored back
  line of the line that started early at pixel 1,500. That line's first
  correction word is not prefetched when its start comes in mid-line, so its
  first four pixels are corrected with the word fetched for the interrupted
  line. The line store now does not count a line that starts early as
  written, and the interface says that every back line that reads the
  interrupted or the new line is not sent. The model follows it, and the
  bench checks that back lines 159 to 161 are not sent and that line 162 is
  sent and equals the model.
* ``core_reset``: a correction write that met a core reset 8 to 11 core
  cycles after it was presented completed with SLVERR, but the word was
  written. The write reached the SRAM, the core reset then cleared the
  correction unit's acknowledge before the AXI domain had taken it, and the
  AXI domain answered SLVERR once it saw the core in reset. The interface
  gives SLVERR only to an access that has no effect. The acknowledge of a
  write that the memory has taken is now kept through a core reset, so
  every write completes with OKAY and takes effect or answers SLVERR and
  leaves the word alone.

The case of the cut-short line checks only that nothing is committed at the
missing commit point, because the specification does not say when the next
window opens after it. A copy of the line servo that no longer discards the
window of a cut-short last line passes the case, and the window of that copy
would then run on for hundreds of lines. In the probe and fixed coverage the
places left are two ``default`` items of state decodes that no input reaches, one
arm of the peak servo's estimate select, and the ``test_mode`` arm of the
reset synchronizer, which only the four-state bench reaches.

Three mutants survive in the mutant check before, and the same three in the
probe and the fixed run. None of them changes an output, by the reasoning below, and the
sign-off command's proof did not finish on them, so they count as survivors:

* the SRAM enable of the front correction memory stuck at 1: the memory then
  reads while idle, and every read result is captured in the cycle after its
  request, before a further read can change the data;
* the peak servo's step counter without its reset: during a core reset the
  state is held idle, and idle clears the counter at the first clock edge;
  the ``core_reset`` run now resets the core while the estimates of a
  closing window are computed, which this mutant survives;
* the line delay's write word without its reset: the word is cleared at every
  back line start and used only while a line is written.

Each was also given to the equivalence checker. A copy of the RTL of commit
6767845 with the mutant was synthesized as in the flow and compared with the
reference of the unmutated RTL, with the job of the Makefile's ``equiv``
target and 600 s for each try. The unmutated netlist proves equivalent in
20 s with the same job. None of the mutants was proved:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - job
     - verdict
   * - SRAM enable stuck at 1
     - as ``equiv``
     - not equivalent at the macro's enable pin, which the checker compares
       as an output
   * - step counter without reset
     - as ``equiv``; then with both resets held for 8 cycles first; then
       also with registers that have no reset free after the reset
     - undecided in all three, the time used up
   * - write word without reset
     - the same three tries
     - undecided in all three, the time used up

The checker found no relation between the registers in any of the register
jobs. The survivors therefore stay, with the reasoning above.

The floorplan check was seen to fail on a core of another size than the
frozen outline, run once by hand on a copy of the settings with a core
2,100.00 um wide, and it fails on a rotated SRAM in every CI run
(``make check-floorplan-fault``).
