Thunderbird-RFE specification
=============================

Thunderbird-RFE is the camera registration front end of the optical sorter
vision chip. It takes the four line-scan cameras, two per side, corrects
each pixel for dark level and gain, registers the two cameras of a side
against each other to a fraction of a pixel, registers the back side against
the front side to a fraction of a line, and stitches each side into one line
of 1,984 pixels for the classifier. Three estimators measure the
misregistration from the images themselves and keep the three delays
correct while the sorter runs.

The block is one flat hard macro in IHP SG13G2 with the top module
``rfe_top``, about 32,000 standard cells and six 512x64 single-port SRAMs. It
comes in two speed grades from one layout: 144 MHz for 60,000 lines per
second and 120 MHz for 50,000 lines per second. Every line has 2,400 cycles in
both, so every count in cycles below holds for both grades. The layout is
closed at 144 MHz, which also meets 120 MHz. Ports, registers and the memory
map are in the interface document.

Data path
---------

Each side (front and back) arrives as one stream of 2,048 pixels per
2,400-cycle line: strip A (camera A, pixels 0 to 1023) and then strip B
(camera B, pixels 1024 to 2047). The 64 pixels at the end of strip A and the
first 64 pixels of strip B see the same part of the belt. Each side passes
through these units:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - unit
     - cycles
     - function
   * - ``pixel_input``
     - 1
     - input register at the west edge, line acceptance
   * - ``flat_correction``
     - 4
     - offset and gain from the side's correction SRAM
   * - ``resampler``
     - 10
     - shifts strip B by the side's strip-B delay; strip A passes
   * - ``line_delay``
     - 0
     - back side only: delays the line by 1.0 to 3.0 lines
   * - ``stitcher``
     - 3
     - cross-fades the overlap and drives the east edge

The line delay adds no cycles of its own, because it reads lines that are
already stored and can read ahead. The back output of a line therefore leaves
on the same cycle as the front output.

Three estimators close the loop. An ``overlap_correlator`` on each side
compares the gradients of strip A and of the resampled strip B in the
overlap. Two ``silhouette_profile`` units count the product pixels of each
stitched line in 16 bins, and the ``silhouette_correlator`` compares the
front profile with the delayed back profile. The ``peak_servo`` finds the
peak of each correlation, fits a parabola through it and integrates the
result into the delay that it corrects.

Arithmetic
----------

Every pixel is unsigned 12-bit. Every product is rounded half up and
saturated to 0 to 4,095. ``>>`` is an arithmetic shift (towards minus
infinity), and ``sat`` clamps to 0 to 4,095.

Correction
~~~~~~~~~~

Input pixel x (0 to 2047) of a side takes its offset o (6 bits) and gain g
(10 bits, 9 fraction bits) from word x >> 2, lane x & 3, of the side's
correction memory::

   c[x] = sat((max(p[x] - o, 0) * g + 256) >> 9)

Resampler
~~~~~~~~~

The strip-B delay d is signed 8-bit in 1/32 pixel (-128 to 127, so -4.0 to
+3.97 pixels). With ``s = d >> 5`` (-4 to 3) and ``f = d & 31``, and B[i] =
c[1024 + i] the corrected strip B, the resampled strip B is::

   B'[x] = sat((sum over k = 0..3 of tap[f][k] * B[clamp(x + s - 1 + k)] + 128) >> 8)

for x = 0 to 1023, where ``clamp`` limits the index to 0 to 1023 and the taps
are signed 10-bit with 8 fraction bits. Strip A passes unchanged. A positive
d moves the image of strip B towards lower pixel numbers: B'[x] shows what
B showed at x + d/32.

Line delay
~~~~~~~~~~

The back line delay D is in 1/64 line, 64 to 192 (1.0 to 3.0 lines). With
L[u] the back line u as it leaves the resampler::

   m = min((D - 64) >> 6, 1)
   w = D - 64 - 64 * m
   delayed[t][x] = sat(((64 - w) * L[t-1-m][x] + w * L[t-2-m][x] + 32) >> 6)

A delay of exactly 64 (or 128) reproduces line t-1 (or t-2) bit for bit.

Stitch
~~~~~~

Each side's stitched line has 1,984 pixels. With A[x] the side's line pixel
x (0 to 1023) and B'[x] its pixel 1024 + x::

   out[k] = A[k]                                           k = 0 .. 959
   out[k] = sat(((128 - v) * A[k] + v * B'[j] + 64) >> 7)  k = 960 .. 1023, j = k - 960, v = 2j + 1
   out[k] = B'[k - 960]                                    k = 1024 .. 1983

Overlap correlation
~~~~~~~~~~~~~~~~~~~

Each side's correlator works on the resampled line before the line delay.
The overlap gradients are::

   gA[i] = sat8(A[961 + i] - A[960 + i])     i = 0 .. 62
   gB[i] = sat8(B'[i + 1] - B'[i])           i = 0 .. 62

where ``sat8`` clamps to -128 to 127. With ``h = (LAGS - 1) / 2`` (2 at the
chosen LAGS of 5, see Size), each line of the window adds::

   C[k] += sum over j = h .. 62-h of gA[j] * gB[j + k]     k = -h .. h

The sums are signed 30-bit and cannot overflow in a window of 256 lines.
Each sum is held as a lower and an upper 15-bit half. The lower half keeps
its carry in a register, which the upper half adds in the next cycle, so a
line's sum is complete one cycle after its last product. The carry register
is cleared with the sums.
An edge that strip A shows at overlap pixel 40 and B' shows at 42 peaks at
k = +2, which is the change of the strip-B delay in pixels that registers
it.

Silhouette correlation
~~~~~~~~~~~~~~~~~~~~~~

Each stitched line is cut into 16 bins of 124 pixels. F[t][b] and B[t][b]
count the pixels of bin b of the front and the delayed back stitched line t
whose value is below ``THRESHOLD``. The correlator uses differences over
three lines, which are signed 8-bit. Lag k pairs the front difference of line
t - f(k) with the back difference of line t - f(k) - k::

   dF[t][b] = F[t][b] - F[t-3][b]
   dB[t][b] = B[t][b] - B[t-3][b]
   f(k) = floor((2 - k) / 2)                                     k = -2 .. 2
   S[k] += sum over b = 0 .. 15 of dF[t-f(k)][b] * dB[t-f(k)-k][b]

so f is 2, 1, 1, 0 and 0 for k = -2 to 2. S[k] peaks at the change of the
line delay, in lines, that registers the back side. The sums are signed 30-bit
and split into two halves with a carry register, as the overlap sums are.

Raw counts would favour the lag at which the back counts are larger, so a
product that enters the view during the window would pull a correct delay
away. Differences follow only the edges of the product. A correct delay of
whole lines (w = 0) delays the back line without changing it, so S[k] and
S[-k] add the same pairs of lines, and an estimate that is not rejected is
exactly 0, whatever enters or leaves the view at the ends of the window. At a
fractional delay the back line blends two lines, and where an outline moves
by more than its edge width from one line to the next, as on short product or
at sharp edges, the blend's count below ``THRESHOLD`` is not the blend of the
two counts. The estimate at a correct delay is then biased, with a size and
sign that depend on w and on the product's level. On belt scenes of dark
product (300 to 1,500 on about 3,300, ``THRESHOLD`` 1,800, ``WINDOW`` 64)
its mean was +8.8/64 line at 2.25 lines (w = 16) and -9.0 at 1.75 lines
(w = 48) on product 3 to 15 lines long with edges one pixel wide, +3.6 and
-4.2 with edges 24 pixels wide, and +1.0 and -1.0 on product 12 to 60 lines
long with those soft edges; the line servo settled about as far off (run
line-bias-1; run records, line-loop accuracy). Differences over
three lines rather than one round the peak of the correlation, so the
parabolic fit returns most of an offset instead of about half of it. The run
records (line-loop estimator, line-loop accuracy) give the estimate's noise,
gain and bias on the test scenes.

Estimate
~~~~~~~~

Each correlation gives one estimate e at the end of its window, in 1/32
pixel for the overlaps (U = 32) and 1/64 line for the silhouette (U = 64).
H is h for the overlaps and 2 for the silhouette.

1. The peak k* is the lag of the largest sum. Of equal sums the one with the
   smallest \|k\| wins, and of -k and +k the negative one.
2. If the peak sum is below the programmed minimum (``*_MIN_PEAK``), the
   estimate is rejected.
3. If \|k*\| = H, the peak is at an end lag: e = k* * U, without a fit.
4. Otherwise N = C[k*-1] - C[k*+1] and Dn = 2 C[k*] - C[k*-1] - C[k*+1].
   If Dn is 0 the estimate is rejected. Otherwise
   q = floor(\|N\| * U / (2 Dn)), which is at most U/2, and
   e = k* * U - sign(N) * q.

A flat correlation has equal sums, so step 1 picks lag 0 and step 4 rejects
it.

The peak servo computes the three estimates in turn, front overlap, back
overlap and silhouette, in a window's last line, with one shared 33-bit
adder for the peak search, the minimum check, the fit terms and the divider.
A step that decides on the adder's sum takes two cycles: the lower 17 bits
and their carry are registered in the first and the upper 16 bits are added
in the second. An overlap estimate takes 27 + 4h cycles and the silhouette
estimate 37, or fewer when it is rejected or its peak is at an end lag, and
the next estimate starts at once. The estimates start at line cycle
2,130 - 8(h - 2), so the silhouette estimate starts by line cycle 2,200 and
all three end by line cycle 2,237, before the commit point, at every
``LAGS``:

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 20 18 14

   * - LAGS
     - start
     - front overlap ends
     - back overlap ends
     - silhouette ends
     - cycles
   * - 5
     - 2,130
     - 2,165
     - 2,200
     - 2,237
     - 107
   * - 7
     - 2,122
     - 2,161
     - 2,200
     - 2,237
     - 115
   * - 9
     - 2,114
     - 2,157
     - 2,200
     - 2,237
     - 123

The ends are the latest. At the soonest, the silhouette estimate starts at
line cycle 2,158 at every ``LAGS``, after its sums are complete.

Servo
~~~~~

Each delay is held in an integrator with 4 more fraction bits: 12-bit signed
for the strip-B delays (-2,048 to 2,047) and 12-bit unsigned for the line
delay (1,024 to 3,087). The live delay is the integrator shifted right by 4.
An accepted estimate of a loop whose servo is enabled changes the integrator
to::

   I = clamp(I + e * 2^(4 - gain_shift))

with ``gain_shift`` 0 to 4 from ``GAIN``, so the step is exact. A sum outside
the range is clamped to it and sets the loop's clamp status bit. A rejected
estimate leaves the delay unchanged. An estimate is computed and reported in
``*_ESTIMATE`` whether or not its servo is enabled.

A load, and the reload at a core reset, sets an integrator to its initial
delay with a fraction of one half (8/16). The live delay is the integer part,
so a zero fraction would let the smallest negative step take a loaded delay
one LSB down while a positive step needs sixteen times as much to take it
one up, and estimate noise would walk the delay down.

Line timing
-----------

Line cycle c counts core cycles from the cycle in which pixel 0 of an
accepted front line is at the input port (c = 0). Pixel x is at the input
port at c = x, so the last input pixel is at c = 2,047 and the blanking lasts
from c = 2,048 to 2,399.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - line cycle
     - event
   * - 0
     - pixel 0 at the input port
   * - 1
     - the input register holds pixel 0; the line is accepted or ignored
   * - 82
     - stitched pixel 0 at both output ports
   * - about 1,110
     - overlap sums of the line are complete
   * - 2,047
     - last input pixel; an estimation window closes here
   * - 2,065
     - last stitched pixel at both output ports
   * - about 2,110
     - silhouette sums of the line are complete
   * - 2,130 to 2,237
     - the peak servo computes the three estimates in turn (at ``LAGS`` 5;
       see Estimate)
   * - 2,250
     - commit point: the live delays change at the end of this cycle;
       then the taps of the new phases are read
   * - 2,251 to 2,399
     - idle: the correction word 0 and the taps are read again every few
       cycles

The latency from the last input pixel to the last stitched pixel is 18
cycles on both sides, against the specification's limit of 20, which is
125 ns at 144 MHz and 150 ns at 120 MHz. The parts are in the table under
Data path. The stitcher delays strip A by 64 pixels so
that each stitched line leaves as one burst.

The time from the close of a window to the new delays is 2,250 - 2,047 = 203
cycles, inside the 352-cycle blanking. ``STATUS`` bit ``UPDATE`` and with it
``irq`` rise a few cycles after the commit, when the AXI domain has taken the
event.

Each line uses the live delays, the taps and the configuration as they are at
its line start. The estimators take ``GAIN``, the minimum peaks and ``CONTROL``
at every line start, ``THRESHOLD`` when the stitched line starts (line cycle
82), and ``WINDOW`` when a window opens.

Estimation windows
~~~~~~~~~~~~~~~~~~

The three correlators share one window of W lines (``WINDOW``, 64 to 256).
Lines are numbered by accepted front starts. A window opens at the start of
line n0 and takes the lines n0 to n0 + W - 1. It closes at line cycle 2,047
of its last line, and the estimates are committed at the commit point of that
line.

After a commit at line c, whether of a window or of a load, the next window
opens at line c + 9. The silhouette term of line t reaches back to stored
back line t - 8, so the first eight lines after a commit still show the old
delays and are left out. After a core reset, the first window opens eight
lines after the first accepted line, as if a commit had been made just
before it. A load applied in mid-window discards that window and its sums. A
load applied at the commit point of a window's last line discards that window
too: its estimates are neither applied nor reported, and no ``UPDATE``,
``*_END_LAG``, ``*_REJECT`` or ``*_CLAMP`` bit is set.

Line acceptance after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the core reset is released, the correction word 0 and the taps of the
live delays are read before any line is taken. The first line accepted is the
first whose start reaches the input port 8 or more cycles after the first
cycle in which ``rst_n`` is sampled high. A start that comes earlier is
ignored with the rest of its line.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - instance
     - contents
     - word
   * - front correction
     - offset and gain for 2,048 front pixels, words 0 to 511
     - 4 pixels of 16 bits
   * - back correction
     - the same for the back side
     - the same
   * - line banks 0 to 3
     - one back line each, words 0 to 409
     - 5 pixels of 12 bits in bits [59:0]
   * - line bank 0, words 480 to 511
     - resampler taps, word 480 + p for phase p
     - 4 taps in 16-bit lanes

Back line t is written to bank t mod 4, one word every five pixels. The two
lines that a back output line reads are always in two of the other three
banks, so no bank is read and written in one cycle. Each bank has a flag that
is set when a whole line has been written to it since the core reset, and the
back output line is valid only when the flags of both its banks are set.

The SRAMs' read data arrives about 6.5 ns after the clock at the slow corner.
Every SRAM output is captured by a flip-flop placed at its pins, with no logic
in between, and every SRAM input comes straight from a flip-flop. An AXI
access uses a cycle in which the pixel path does not use that memory, and a
32-bit write to a 64-bit word uses the bit mask, so no read-modify-write is
needed. The memories and the tap and correction tables are not reset.

A memory is enabled only in the cycles of its accesses. On a steady line
(lines every 2,400 cycles, and both source lines of the back output written
since the core reset) each memory is enabled in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - memory
     - enabled for
     - cycles per line
   * - front and back correction
     - the next word at every fourth pixel (words 1 to 511, then word 0
       for the next line), and word 0 in every fourth idle cycle
     - 512 + 37 or 38 reads
   * - bank t mod 4
     - the 410 words of back line t
     - 410 writes
   * - banks of lines t-1-m and t-2-m
     - the 410 words of each source line
     - 410 reads each
   * - bank 0, in addition
     - the taps of one live phase in every other idle cycle, front and back
       in turn
     - 75 or 76 reads
   * - any other bank
     - nothing
     - 0

The idle cycles run from line cycle 2,251 to line cycle 1 of the next line,
151 cycles, so the number of idle reads depends on where the read phase falls
and stays the same for a run. The first line accepted after the core reset is
line 1 and goes to bank 1. A line bank is read only once both of its source
lines have been written since the core reset. An AXI access of a
memory adds exactly one enabled cycle, a write cycle for a write, and moves
no access of the pixel path. With the core idle and no line since the core
reset, the correction memories are enabled in every fourth cycle and bank 0
in every other cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 6.944 ns (8.333 ns)
     - pixel path, SRAMs, estimators, live delays
   * - AXI
     - ``aclk``
     - 13.888 ns (16.667 ns)
     - AXI4-Lite slave and configuration registers

The periods are those of the 144 MHz grade, with the 120 MHz grade in
parentheses. The constraints write the ``aclk`` period as exactly twice the
``clk`` period (13.888 ns), because with 13.889 ns the timer would find a pair
of edges 1 ps apart and time every path between the clocks against it.

``aclk`` is divided by two from ``clk`` outside the block, and its rising
edges coincide with every other rising edge of ``clk``. The two clocks are
timed together, so a path between them is an ordinary path of one core period
and needs no synchronizer. The two clock trees are balanced against each
other within 100 ps. Requests from the AXI domain to the core use a
four-phase handshake (request level, acknowledge level), and events from the
core reach the AXI domain as toggles, so neither depends on which core edge
coincides with an ``aclk`` edge.

Timing budgets
~~~~~~~~~~~~~~

Setup is met at the slow corner and hold at the fast corner, in both modes,
with 250 ps of setup and 50 ps of hold uncertainty and 5% on-chip variation
on every cell and net. The port budgets are fixed in nanoseconds, because
the receiver that drives the pixel inputs launches at a fixed time after its
clock and the chip's wiring to the classifier and the AXI master does not
get faster with the clock. They count from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - ports
     - edge
     - delay outside
     - left at 144 MHz
     - left at 120 MHz
   * - ``in_*`` (inputs)
     - west
     - 5.4 ns
     - 1.544 ns
     - 2.933 ns
   * - ``out_*`` (outputs)
     - east
     - 3.7 ns
     - 3.244 ns
     - 4.633 ns
   * - ``s_axi_*``, ``irq``
     - north
     - 7.5 ns each way
     - 6.388 ns
     - 9.167 ns
   * - ``scan_in*``, ``scan_out*`` in ``func``
     - south
     - 4.2 ns each way
     - 2.744 ns
     - 4.133 ns

The pixel input and output paths have too little margin to leave to the clock
tree as it comes. The clock tree step therefore clocks the output registers
about 0.2 ns before the mean arrival, and the input registers about
0.035 ns before it at the fast corner, which trades some 0.08 ns of their
setup slack at the slow corner for hold at the fast corner. Every register on a port path stays within 300 ps of the mean
arrival at each corner. The outputs keep +0.17 ns of hold at the fast corner
after the advance in the release 2.0 layout. Each input drives one buffer,
but the flow does not hold the input flip-flops at their pins, and in that
layout they lie up to 416 um from them. The input paths then have the least
setup slack of the block, +0.21 ns. The SRAM read paths are held by
clocking the SRAMs early (Power and clock).

Each domain has its own active-low reset. Each passes through two flip-flops
without a reset of their own, clocked by its domain, so it is asserted and
released on a clock edge. Every other flip-flop of the domain takes that
synchronized reset. A reset therefore never changes an SRAM input or a signal
to the other domain between clock edges, and an AXI write in flight cannot
reach a memory with a half-cleared address. The core needs no view of the AXI
reset, because every request from the AXI domain is a level that the AXI
reset clears on an ``aclk`` edge. The resets need a running clock
to act.

The synchronized core reset is stretched to four ``clk`` cycles at least
(``reset_stretcher``, three flip-flops cleared by it and released one edge
after another). The AXI domain's view of the core reset
(``reset_view_synchronizer``, two ``aclk`` flip-flops) is cleared by the
stretched core reset itself, so it asserts on the same ``clk`` edge, and it is
released on the second ``aclk`` edge after the core leaves reset. The event
toggles that the core reset clears reach the status bits through three
``aclk`` stages, and the view masks the status events until the last stage
holds the cleared value. The cycles of a ``rst_n`` pulse that only ``clk``
edge 9 samples low, for both phases of ``aclk``, are::

   clk edge                    8  9 10 11 12 13 14 15 16 17 18 19
   rst_n sampled               1  0  1  1  1  1  1  1  1  1  1  1
   core reset (after edge)     -  - 0  0  0  0  1
   toggle stage 3, aclk even            -  -  -  -  -  -  0
   toggle stage 3, aclk odd             -  -  -  -  -  0
   view released, aclk even                               1
   view released, aclk odd                             1

The core flip-flops are reset from edge 10 to edge 14, and a toggle cleared
at edge 10 reaches stage 3 at edge 16 (``aclk`` on even edges) or 15 (odd
edges), one ``aclk`` edge before the view is released at 18 or 17. Without the
stretch the core reset lasted from edge 10 to 11, a view sampled on ``aclk``
edges missed it on one phase, and the cleared toggles set status bits.

Two details keep the answers of memory accesses right across a core reset.
A memory write that the SRAM took before the reset is acknowledged one
``clk`` cycle after the reset asserts, so a waiting access answers SLVERR only
once the view was also asserted at the ``aclk`` edge before, and the
acknowledge is seen first. The port read data of the correction and tap
memories sits behind clock gates that stay closed in reset, so a read that
was acknowledged on the edge on which the reset asserts is answered with its
own word. A request that the core did not take is withdrawn on the second
``aclk`` edge after the view asserts, before the core leaves reset. The line
timer counts two cycles after the stretched reset, so the first line is
taken 8 cycles after ``rst_n`` is sampled high, as in releases before 3.0.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - mode
     - settings
     - use
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - normal operation
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` timed
     - scan shift with both clock ports at 25 MHz (40 ns)

``test_mode`` bypasses both reset synchronizers, forces every clock gate's
test enable and holds the SRAMs disabled. Full scan covers every flip-flop in
eight chains, each holding flip-flops of one clock domain, so no lockup latch
is needed. The scan ports are in the RTL with their outputs tied low, and the
chains are stitched by location after the first global placement.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, test enable
from ``scan_en`` or ``test_mode``) stop every register group that holds its
value for most cycles. A gate's enable comes from a flip-flop, or from at most
three gates after flip-flops, because the gate's clock pin is reached ahead of
its registers. A register behind a gate may keep a stale value while its gate
is closed only where nothing reads it then, so no output depends on whether
a gate is open. Each gate is opened while its domain's reset is asserted.
The registers with a reset take it asynchronously and need no clock for it,
but a register without one is loaded only when its gate opens, and some are
read before their gate first opens after a reset. The stitcher's weight is
one: every output pixel reads it, and its gate loads the zero that holds
outside the overlap only at the end of each overlap, so without the open gate
the first line after power-up would be stitched with a random weight. The
registers behind the other gates were not examined one by one, so every gate
keeps the reset term.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - unit
     - registers behind gates
     - a gate is open
   * - stitcher
     - strip-A store as nine blocks of seven stages, one gate per block;
       block select and the oldest pixel; store input; overlap difference
       and weight; base, sum and carry
     - for the seven shifts of its block in turn; at each shift; before each
       shift; in the overlap; for output pixels
   * - resampler
     - tap entries; window; operands, partial products, products, output
     - at a line start; while pixels pass and seven cycles after
   * - flat correction
     - memory write data and mask; SRAM capture; correction word
     - on an AXI write; in the cycle after a read
   * - line delay
     - SRAM capture of each bank; bank write data and mask; packing lanes;
       lane registers of each bank; interpolation stages
     - after a read of that bank; for a write; for that lane's pixel; while
       the bank is a source; while pixels pass
   * - peak servo
     - sequencer, divider and fit; window events
     - while an estimate runs; at line starts and commit points
   * - silhouette profile
     - bin counters; threshold
     - at the end of each bin; at a line start
   * - overlap and silhouette correlators
     - stores, sums, profile history
     - inside their windows
   * - register file
     - configuration; access registers; read data; write decode
     - on a write; during an access; on a read; on a write

The pixel input and output registers at the ports, the line timer and the
reset synchronizers and the reset stretch run on the free clock.

Every rising edge of a gated clock falls on a rising edge of its domain clock
(``aclk`` for the register file, ``clk`` for the rest). On a steady line, as
for the memories above, the gates give these rising edges, each side alike
where a unit has two instances. The back stitcher and the back profile count
only in lines whose back output is sent. The overlap and silhouette sums count
only in the lines of an estimation window, and the clear after a commit or a
discard adds one edge.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - gate
     - opens for
     - edges per line
   * - correction capture and word
     - each read of the pixel path (Memories)
     - 549 or 550
   * - correction and resampler qualifier
     - each cycle in which a stage of the 4-cycle or 10-cycle delay of valid
       and start changes
     - 9 and 21
   * - resampler settings and taps
     - the line start; the taps also at the first strip-B output
     - 1 and 2
   * - resampler window
     - each input pixel and the seven cycles after the last
     - 2,055
   * - resampler operand, products and output
     - each of the 2,050 outputs that fill the 410 words of the line store
     - 2,050
   * - line delay write word; hold
     - each word write; each read slot
     - 410
   * - line delay packing lanes
     - lane n for pixel n of each word; lane 0 also at the line start and
       after word 409; lane 1, where the ring rests, in every cycle between
       lines (lane 0 before the first line after the core reset)
     - 410 (lanes 2 to 4), 411 (lane 0), 760 (lane 1)
   * - line delay capture of bank b
     - each read of bank b (Memories)
     - as its reads
   * - line delay lane ring
     - each cycle from the line start to the last lane of word 409
     - 2,056
   * - line delay bank lanes
     - each delayed pixel, in the two source banks of the line
     - 2,048 (sources), 0
   * - line delay interpolation stages
     - each delayed pixel
     - 2,048
   * - line delay front and back taps
     - each tap read of bank 0 for that side
     - 37 or 38 each
   * - stitcher store input and store
     - each pixel of strip A and of the overlap
     - 1,088
   * - stitcher store blocks
     - the seven shifts of the block in turn
     - 1,088 together, 119 to 126 each
   * - stitcher overlap; output
     - the 64 overlap pixels; the 1,984 output pixels; one cycle more each
     - 65; 1,985
   * - overlap store
     - pixels 961 - h to 1,088 (strip-A gradients with their lag reach, and
       strip-B gradients 0 to 63)
     - 130
   * - overlap sums
     - the 63 strip-B gradients of the overlap and the carry of the last, in
       window lines
     - 64
   * - profile threshold; counts
     - the stitched line start; the end of each bin
     - 1; 16
   * - silhouette history and products
     - the 16 bins of each front profile
     - 16
   * - silhouette sums
     - the 16 bins and the carry of the last, in window lines
     - 17
   * - peak servo configuration; window events
     - the line start; the line start, the commit point and the clear after
       a commit or a discard
     - 1; 2, or 3 in a window's last line
   * - peak servo sequencer
     - the estimates, from their start to line cycle 2,249 of a window's last
       line, except the first cycle of each adder step
     - 1 to 120 in that line at ``LAGS`` 5, else 0
   * - peak servo adder
     - both cycles of each step that decides on the adder's sum, in the same
       cycles
     - 1 to 100 in that line, else 0
   * - peak servo estimates; integrators
     - a commit that closes a window; a commit that applies a window or a
       load, and the first cycle after the core reset
     - 1 in a window's last line
   * - register file
     - AXI accesses only
     - 0 without accesses

Each AXI access adds edges as follows. The register file's access gate opens
in each ``aclk`` cycle in which a read, or a write with both address and data,
is offered. Its decode gate opens once for every access and once more for a
write to a configuration register, which also opens the configuration gate
once. Its read data gate opens once for a register read and from the decode
cycle to the acknowledge for a memory read, 4 to 6 ``aclk`` cycles. A
correction access opens that side's capture gate once, its read data gate
once for a read, and its write word gate in every ``clk`` cycle while a write
request is pending, 5 to 8 cycles. A tap access opens the line delay's read
data gate once, the capture of bank 0 once for a read, and the write word
gate while a write request is pending, 4 to 8 cycles.

Fanout
------

The specification allows no flip-flop to drive more than 24 loads after
routing, counted through buffers and inverters to the sink pins. Clock pins
are not counted. Where one register would reach more loads, the RTL holds
several copies of it, and each copy drives its own share of the loads.
Synthesis keeps every register as written, so the copies stay in the
netlist. Each unit also counts its own line position and latches its own
delay and taps, instead of sharing one register.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - unit
     - register
     - copies
   * - ``flat_correction``
     - word register load enable
     - one for each byte of the word register
   * - ``flat_correction``
     - gain bits 0 to 4
     - one for each half of the level
   * - ``resampler``
     - strip-B flag
     - one for each tap
   * - ``resampler``
     - tap
     - one for each half of the operand
   * - ``line_delay``
     - line begin pulse
     - four (interpolation settings, read control, each half of the lane
       rings)
   * - ``line_delay``
     - lane ring
     - one for the read control and one for each bank
   * - ``line_delay``
     - write select
     - one for every ten data and mask bits
   * - ``stitcher``
     - cross-fade weight bit 6
     - one for each half of its row
   * - ``overlap_correlator``
     - strip-B gradient
     - one for each lag
   * - ``overlap_correlator``
     - product sign bit
     - two for each lag, the second for the top 8 bits of the sum
   * - ``silhouette_correlator``
     - front difference
     - one for each lag
   * - ``silhouette_correlator``
     - product sign bit
     - two for each lag, the second for the top 8 bits of the sum
   * - ``peak_servo``
     - clear of the correlator sums
     - one for every 15 bits of sum (two for each lag of each correlator)
   * - ``peak_servo``
     - operand selects and divider controls
     - one for each quarter of the 33-bit word
   * - ``axi_registers``
     - register index
     - three (read decode of the AXI-domain registers, read decode of the
       core registers, write decode)
   * - ``axi_registers``
     - address bit 2
     - two (word select of the memory read data, byte masks)
   * - ``axi_registers``
     - write strobes
     - four (byte masks with the status clear and the load command, and
       three groups of configuration registers)
   * - ``axi_registers``
     - byte mask
     - one for each memory port

The resampler needs no copy of its window select. Each tap forms its own
select of the pixel window, and the selected pixel and the tap are registered
a stage ahead of the multiplier, so every operand register loads one
multiplier and every tap register one half of it. The silhouette profile
compares each pixel with both the new and the latched threshold, and the line
start picks one of the two results. A start that selected the 12 threshold
bits instead would exceed the limit.

Pixel-path stages
-----------------

The pixel-path stages are the compute registers from the input register to
the output register. The strip-B window, the overlap and line stores, and the
paths from an SRAM to its capture flip-flop are storage, not stages. Each
stage is planned at 1.5 to 3.5 ns at the slow corner, so that the worst
register-to-register delays of all stages lie within 2 ns of each other, as
the specification requires. A stage that would be short is merged with its
neighbour. Decodes of a count that select an operand, such as the lane of
the correction word, are held in registers a cycle ahead of their stage.
Synthesis bounds every stage to 3.5 ns, and the layout flow adds the same
bounds while it places and repairs setup, because the wires of a long stage
(the stitcher's minuend from the unit before it, the line banks' read data)
would otherwise add up to 0.8 ns after synthesis. Sign-off times these paths
at the clock period alone.

Size
----

``LAGS`` (5, 7 or 9) sets the lag count of both overlap correlators and is
the parameter that moves the size most. The first synthesis of the whole
block counted the cells at each value, and ``LAGS`` is set to the value that
brings the block nearest the planned 32,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 22 28

   * - LAGS
     - cells
     - flip-flops
     - area (um2, with SRAMs)
     - capture range
   * - 5
     - 31,669
     - 8,487
     - 1,534,379
     - 2 pixels either way
   * - 7
     - 33,256
     - 8,705
     - 1,558,536
     - 3 pixels either way
   * - 9
     - 35,503
     - 8,909
     - 1,587,967
     - 4 pixels either way

Each lag costs about 790 cells in the two correlators together, against
the 1,200 first planned. ``LAGS`` is therefore 5, 331 cells under the plan.
The cells per unit, each synthesized alone, are recorded with the first
synthesis in the run records.

At RTL freeze the synthesis log counts 34,008 cells with 8,923 flip-flops
(the sign-off command counts 34,002).
The growth since the first synthesis comes mostly from the registers
duplicated for the fanout limit and from the operand registers moved a stage
earlier to balance the pixel-path stages, so the planned size is corrected to
about 34,000 cells. The clock gates of release 1.1 bring the count to 34,705 with
9,107 flip-flops and 53.5% of the core (sign-off run signoff-8). Release 2.0
counts 34,506 cells with 9,173 flip-flops, the carry and adder registers
included, and 53.6% of the core (sign-off run signoff-14). Release 2.1
synthesizes to the same 34,506 cells, and its layout adds 996 spare cells,
112 of them flip-flops, in 16,970 um2 (specification, spare cells). Release
3.0, with the early-start event, the reset stretch and its view in the RTL,
counts 34,707 cells with 9,182 flip-flops in the synthesis log, and its
layout keeps the same spare field.

Floorplan
---------

The data flows from west to east. The front band runs along the north half of
the core and the back band along the south half. Each SRAM is 784.48 um wide
and 191.34 um high, with its pins on its long lower edge, and is placed R0 or
MX so that its pins face the logic that uses them.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - macro
     - orientation
     - place
   * - front correction
     - R0
     - north-west corner, pins facing south
   * - back correction
     - MX
     - south-west corner, pins facing north
   * - line bank 3
     - MX
     - south-east corner, on the south edge, pins facing north
   * - line bank 2
     - R0
     - above bank 3, pins facing south across a 70 um channel
   * - line bank 1
     - MX
     - above bank 2, pins facing north
   * - line bank 0
     - R0
     - above bank 1, pins facing south across a 70 um channel

The front stitcher and the front outputs use the north-east area above the
stack, and the back outputs leave through the lower channel. The estimators
and the AXI registers sit in the centre, under the AXI pins on the north edge.
Placement blockages keep the SRAM channels for their own logic, and every
macro has a halo of at least 20 um.

The pins are placed by side from the data flow: pixel inputs on the west
edge between the two correction memories, front above the middle and back
below it, pixel outputs on the east edge at the stitchers and the lower
channel, AXI, clocks and resets on the north edge, scan in order on the south edge. The pin placer also weighs the
netlist, so a new netlist would move the pins by a few microns. From release
3.0 every signal pin is held at its place in release 2.2, where the chip is
routed to it (``flow/pin_places.tcl``, generated from release 2.2's final
DEF). The pins move to those places after global placement, which the
floorplan's own pin places have led.

The core area is the synthesized cell area plus the SRAM area of
6 x 784.48 x 191.34 = 900,614 um2, divided by the starting utilization of 53%.
The width is taken at an aspect of 1.5 and rounded down to the 0.48 um site,
and the height is rounded up to whole rows of 3.78 um. At RTL freeze the
synthesized netlist holds 677,867 um2 of cells, which gives a core of
2,113.44 x 1,409.94 um (aspect 1.499, starting utilization 52.97%). This
outline is fixed. The die adds 20.16 um on the east and west and 22.68 um on
the north and south for the core ring, so it measures 2,153.76 x 1,455.30 um.
The swap to scan flip-flops after the floorplan adds about 15 um2 for each
flip-flop, so placement starts near 57%.

Pixel input registers
~~~~~~~~~~~~~~~~~~~~~

The west pixel inputs leave 6.944 - 5.4 = 1.544 ns at the input flip-flop,
less 250 ps of setup and 50 ps of hold uncertainty, and setup at the slow
corner trades against hold at the fast corner. Each input therefore drives
exactly one ``sg13g2_dlygate4sd2_1`` at its pin, and its flip-flop is held in
a region 150 um from the pin. Neither the port buffering nor any repair may
change that path. The delay cell gives about 0.13 ns at the fast corner,
which keeps the flow's hold margin of 0.10 ns, and the short wire keeps the
edge at the flip-flop within 0.1 ns, so that the rest of the window goes to
setup. Pins within 36 um of each other share their regions. A placement of
the input flip-flops is kept only if their setup slack plus 2.5 times their
hold slack is at least release 2.0's 0.5165 ns, since a cell's delay counts
about 2.5 times more at the slow corner than at the fast one. The port timing
reports of the clock tree and ECO stages give both slacks of every input
group.

Spare cells
~~~~~~~~~~~

The layout holds a field of spare cells for changes in metal only. Open-area
clusters stand on a grid of about 200 um over the standard-cell area, each at
the free place nearest its grid point outside the macros, their halos, the
fences and the channel mouths, so that no row lies much more than 150 um from
a cluster. Small clusters stand about every 200 um along each line-bank
channel, inside the capture fences, where the SRAM read data may drive only
64 fF. The clusters are inserted after global placement, before the scan
chains are stitched, and are fixed in place.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - cluster
     - count
     - cells
   * - open area (``spare_open00`` to ``spare_open52``)
     - 53
     - two ``sdfrbp_1`` behind one ``slgcp_1``; two each of ``nand2_1``,
       ``nor2_1`` and ``inv_2``; one each of ``buf_4``, ``mux2_1``,
       ``xor2_1``, ``a21oi_1`` and ``o21ai_1``; four ``tielo`` and one
       ``tiehi``
   * - channel (``spare_channel00`` to ``spare_channel05``)
     - 6
     - one ``sdfrbp_1``, ``buf_4``, ``nand2_1``, ``nor2_1`` and ``inv_2``;
       one ``tielo`` and one ``tiehi``

Every spare instance is named after its cluster, its function and an index
(``spare_open39_nand2_1``). Each functional input is tied inactive, reset pins
high and every other input low, by the cluster's own tie cells, each of which
drives at most eight pins. Outputs are left open. The spare flip-flops are
scan flip-flops with ``SCE`` on ``scan_en`` and are stitched into the chains
by location like every other flip-flop. Each open-area cluster's clock gate
has its test enable on the test-enable net of the other 95 gates and its
gated clock on the cluster's two flip-flops, so that a flip-flop brought into
use is already clocked and already on a chain. Its enable comes from the
cluster's first flip-flop, whose ``D`` pin is tied low, so the gate closes
at the first edge that it passes and stays closed. With the enable tied low
the timer would take the gated clock as constant in every mode, whatever the
test enable, and the spare flip-flops and the scan paths behind them would be
untimed. A cluster
whose 16 nearest flip-flops are mostly on ``aclk`` takes its gate's clock from
the ``aclk`` tree, so that a change to the register file can be made in its
own domain. In release 2.1 these are ``spare_open21``, ``spare_open27`` and
``spare_open46``, and the others are on ``clk``. A channel cluster's flip-flop takes the gated clock of
the nearest capture flip-flop in its fence. Spare cells are kept from every
repair, the flip-flops and gates from the clock tree stage on, since the tree
builder must reconnect their clock pins.

To use a spare, disconnect its pins from their tie nets and connect them to
the new logic, on the signal layers alone, and reroute only the nets that
changed. A spare flip-flop takes its function through its ``D`` pin and the
cluster gate's ``GATE`` pin, which leaves the first flip-flop's output, and
its ``RESET_B`` pin where it needs a reset.
The spare-field report (``make spare-report``, and ``rfe_spares.rpt`` among
the hand-off views) lists each cluster with its place, its clock and its
cells, and fails on a spare cell that is missing, resized, moved or no longer
tied. The trial change ``make spare-trial`` shows the steps.

RTL freeze
----------

The RTL is frozen at commit d2bf649, with every bench run passing and
coverage at the sign-off bars. After freeze, an RTL change needs a reason
from a report, a review or a failing test, and the run records give it.
The outline stays fixed through such changes. These changes followed the
freeze:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - commit
     - change
     - reason
   * - 6767845
     - the correction unit's lane select held a cycle ahead and its gain
       copied in full, the resampler's tap entries loaded once per line
     - the stage spread of 1.717 ns left too little margin (run records,
       pixel-path stage spread)
   * - 5d0d518
     - the acknowledge of a write that a memory has taken is kept through a
       core reset
     - the ``core_reset`` run answered SLVERR for a write that took effect
   * - 5d0d518
     - a line that starts before the line before it is complete is not
       counted as stored
     - the ``extremes`` run received a back line that read such a line, with
       its first four pixels corrected by the wrong word
   * - 8391026, aac36f1
     - clock gates on every register group that holds its value for most
       cycles, the strip-A store in gated blocks, a strip-B gradient copy
       for each overlap lag
     - release 1.0 drew 48.1 mW on the workload, 72% of it in flip-flops
       and the clock tree (run records, power recovery)

Release 3.0 is a new base, whose RTL is frozen again at commit 0b62c15 with
these changes against release 2.1's RTL, each a fix or a change of function
that the base layers needed:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - commit
     - change
     - reason
   * - 429b5fa
     - the early-start event (``STATUS[3]``) and ``ID`` 0x52464503
     - release 2.2's change in spare cells, written into the RTL
   * - 0b62c15
     - the core reset stretched to four ``clk`` cycles, its view asserted
       with it, a waiting access answering SLVERR only after a held view,
       the port read-data gates closed in reset
     - a ``rst_n`` pulse of one ``clk`` cycle reached the core without the
       AXI domain's view (review cases 34 and 35)

Early-start event
-----------------

A front line start that is accepted while the line timer is short of the
commit point of the line before (``idle`` low), that is, sooner than 2,250
cycles after the accepted start before it, sets ``STATUS[3]``
(``START_EARLY``). The behaviour at the ports and registers is given in the
interface description (Pixel streams and Registers).

The line timer takes the early term, the accepted start and ``idle`` low,
and keeps its value of the cycle before. Its toggle flips only when the term
rises, so that two flips are at least two ``clk`` cycles apart and ``aclk``
takes each one at either phase. The toggle is cleared by the core reset and
joins the servo's event toggles as bit 3. It reaches ``STATUS[3]`` through
the register file's three ``aclk`` stages, masked by the core reset view,
like the other events. Release 2.2 built the same logic, cycle for cycle,
from 17 spare cells on release 2.1's layout, and ``ID`` 0x52464502 marks that
layout (release history). Release 3.0 has it in the RTL and reads
0x52464503.

Power and clock
---------------

The standard-cell rails on Metal1 are strapped by horizontal Metal5 stripes,
which also cross the SRAMs' Metal4 supply pins, and by vertical TopMetal1
stripes. A core ring on Metal5 and TopMetal1 surrounds the core. The block's
supply pins are the TopMetal1 stripes, which the chip joins from TopMetal2.
Signals use Metal1 to Metal5. The static IR drop must stay within 3% (36 mV)
on each of VDD and VSS.

``clk`` enters at the centre of the north edge and is buffered to a root near
the centre of the core. ``aclk`` enters beside it, and its tree is balanced
against the ``clk`` tree.

The spare clock gates are not sinks of the tree builder. Balanced as sinks,
the 53 gates, spread over the whole core, raised the clock power on the
workload by 1.2 mW. Joined to the nearest leaf with room, they took up to
526 um of leaf wire and slowed the clock edges of those leaves' registers.
Once the tree is built, each gate is therefore clocked through a branch of
its own: a buffer beside the gate, fed from the nearest net of its own
clock's tree, of the clock's sense, that drives fewer than eight loads, no
SRAM and lies on no path to the port registers' leaves. Wire longer than
140 um is cut into hops with a buffer at the end of each, so that no
branch net runs more than 150 um. The buffer beside the gate is a plain
buffer or a delay cell, whichever brings the gate's two flip-flops nearest
the mean arrival, and no net is taken that would clock them more than
0.15 ns before or 0.3 ns after it, because as port registers of
``scan_en`` they must meet setup and the port skew limit in shift. A
closed spare gate passes no edge, so only its branch and clock pin switch
on the workload.
