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

``clk`` runs at 8.333 ns, or at the period given by ``+period_ns``. ``aclk``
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
       the core reset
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
       after release; the tables read back
     - resets, line acceptance after reset, review cases 6, 7 and 8
   * - ``axi_reset``
     - AXI reset in mid-line with correction writes in flight and a load
       pending; ready signals low in reset; an access in the first cycle
       after release; reset values; the pending load is cancelled; the
       next line takes the reset configuration; the tables read back
     - resets, review case 8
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
     - strip-B delays -128 and 127 and line delays 64 and 192 in four
       combinations, including clamped resampler indices
     - resampler, line delay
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

Building and running
--------------------

The sign-off command builds the bench with Verilator (``--binary --timing``)
from the files in ``design.json`` and runs it once for each entry of the
bench's plusargs. To run one test yourself, build the same files with
Verilator and start the binary from the project root, for example with
``+test=core_reset +seed=5``.

Results
-------

These results are from the sign-off checks of the bench, coverage and
mutants (``signoff run signoff/rfe.toml --only
lock,design,bench,coverage,mutants``) on commit 33499d6, the frozen RTL with
the latest testbench. The bench is built with Verilator, and its eleven runs
take about 33 s together on this machine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - ``line_cycles``
     - 2,400
   * - ``latency_cycles``
     - 18, the same on every line of both sides
   * - ``update_cycles``
     - 211 (commit point at 203 cycles, then the event's way to ``irq``)
   * - runs passing
     - 11 of 11
   * - line coverage
     - 98.7% (1,255 of 1,271 lines), bar 90%
   * - branch coverage
     - 98.0% (478 of 488 branches), bar 90%
   * - mutants caught, all modules
     - 29 of 30, bar 26
   * - mutants caught, control logic
     - 18 of 20 (2 more proved equivalent), bar 14

Every run passes, and every output pixel, register read and ``irq`` value that
the bench compares equals the model. Until commit d2bf649 two runs of the line
loop failed on their own bounds, ``silhouette`` (a correct delay moved one
LSB) and ``endlag`` (the line delay ended 2 LSB off). The silhouette
correlation was changed for them, and the run records (line-loop estimator)
give the cause, the probe and the figures.

The line estimate still varies by about 1 to 2 LSB from one 64-line window to
the next on these scenes, so a run's one-LSB bound after two windows at gain
shift 2 holds on some scenes and not on others. The simulator draws the scenes
with ``$urandom``, so another simulator gives other scenes for the same seed.
Under the project's own simulator ``endlag`` with seed 3 ends at 179 against
176 and fails, while seeds 10, 21 and 22 pass, and ``silhouette``,
``converge`` and ``residual`` pass at seeds 3, 10, 21 and 22. The Verilator
bench of commit 33499d6, run by hand with the seeds 20 to 29 in place of each
run's own, gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - run
     - passing
     - misses
   * - ``endlag``
     - 8 of 10
     - seeds 20 and 27 end at 178 against 176
   * - ``converge``
     - 9 of 10
     - seed 26 ends at 118 against 120, after an estimate of -2/64 line at
       the correct delay
   * - ``silhouette``
     - 10 of 10
     -
   * - ``residual``
     - 10 of 10
     -

In the misses the estimate either read 2/64 line on a correct delay or read 0
on a delay 2/64 line off, because the fit's quotient is truncated towards
zero. This is a known weakness of the line loop, not a difference between
the RTL and the model. A window of 256 lines (``WINDOW``) instead of 64
should halve the noise, which was not measured.

Among what no run reaches are a core reset while a memory access waits, the line delay's abort
of a cut-short line, the servo's line cut short before its commit point, the
upper clamp of an integrator, the resampler's saturation above 4,095, and
the ``test_mode`` bypass of the reset synchronizers.

Three mutants survive. None of them changes an output, by the reasoning
below, and the sign-off command's proof did not finish on them, so they
count as survivors:

* the SRAM enable of the front correction memory stuck at 1: the memory then
  reads while idle, and every read result is captured in the cycle after its
  request, before a further read can change the data;
* the peak servo's step counter without its reset: during a core reset the
  state is held idle, and idle clears the counter at the first clock edge;
  the ``core_reset`` run now resets the core while the estimates of a
  closing window are computed, which this mutant survives;
* the line delay's write word without its reset: the word is cleared at every
  back line start and used only while a line is written.

The floorplan check was seen to fail on a core of another size than the
frozen outline, run once by hand on a copy of the settings with a core
2,100.00 um wide, and it fails on a rotated SRAM in every CI run
(``make check-floorplan-fault``).
