Thunderbird-RFE interface
=========================

This document gives what you see at the ports and in the registers of
``rfe_top``, fully enough to write a testbench or a driver from it. The
arithmetic and the line timing that the ports follow are defined in the
specification (sections Arithmetic and Line timing).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 144 MHz (120 MHz in the 120 MHz grade)
   * - ``aclk``
     - in
     -
     - AXI clock, 72 MHz (60 MHz), divided by two from ``clk`` outside the block;
       every rising edge of ``aclk`` coincides with a rising edge of ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - async
     - AXI reset, active low
   * - ``in_front_valid``, ``in_back_valid``
     - in
     - ``clk``
     - pixel qualifier
   * - ``in_front_start``, ``in_back_start``
     - in
     - ``clk``
     - high with pixel 0 of a line
   * - ``in_front_data[11:0]``, ``in_back_data[11:0]``
     - in
     - ``clk``
     - unsigned pixel
   * - ``out_front_valid``, ``out_back_valid``
     - out
     - ``clk``
     - stitched pixel qualifier
   * - ``out_front_start``, ``out_back_start``
     - out
     - ``clk``
     - high with stitched pixel 0
   * - ``out_front_data[11:0]``, ``out_back_data[11:0]``
     - out
     - ``clk``
     - stitched pixel, 0 while valid is low
   * - ``s_axi_*``
     - 
     - ``aclk``
     - AXI4-Lite slave, 14-bit address, 32-bit data, byte strobes
   * - ``irq``
     - out
     - ``aclk``
     - interrupt, active high level
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``, ``aclk``
     - scan chains; ``scan_out`` is low in functional mode
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     -
     - high during scan test, low in functional mode

The AXI4-Lite ports are ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[13:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

Pixel streams
-------------

A line starts in a cycle in which both ``in_*_start`` and ``in_*_valid`` are
high. Pixel x of the line (x = 0 to 2047) is at the port x cycles later, so
``in_*_valid`` must stay high for 2,048 consecutive cycles. Pixels 0 to 1023
are strip A and pixels 1024 to 2047 are strip B. Lines come every 2,400
cycles, and a start must not come sooner than 2,400 cycles after the previous
one.

The front and back streams share one line trigger: ``in_back_start`` must be
high in the same cycle as ``in_front_start``. The block numbers the lines by
the accepted front starts. A start with ``in_*_valid`` low is ignored, and
outside a line ``in_*_valid`` without a start is ignored. A start that arrives
sooner begins a new line. The output of the interrupted line and of the new
line is then undefined, and the lines after them are correct.

A front start that is accepted sooner than 2,250 cycles after the accepted
start before it comes before that line's commit point and sets
``STATUS[3]`` (``START_EARLY``), so that software can discard the lines around
it and the shortened estimation window. A start exactly 2,250 cycles or more
after the one before does not set it, nor does the first start accepted after
the core reset is released. Starts in consecutive cycles are one event, so a
start held high for several cycles, or tied to ``in_front_valid``, sets the
bit once. Because the second cycle of such a start is itself an early start,
it sets the bit even when the first cycle came on time.

Each side sends 1,984 stitched pixels per line as one burst. If pixel 0 of an
input line is at the input port in cycle c, stitched pixel k (k = 0 to 1983)
is at the output port in cycle c + 82 + k, with ``out_*_start`` high for
k = 0. The last stitched pixel therefore leaves 18 cycles after the last
input pixel arrives, for every line and both sides. Outside the burst,
``out_*_valid`` and ``out_*_start`` are low and ``out_*_data`` is 0.

The back output of a line is sent only when both stored back lines that it
reads were written completely since the core reset was last released. Until
then ``out_back_valid`` stays low for that line (two lines at a line delay of
1.0 to 1.98 lines, three lines at 2.0 to 3.0 lines). A line that starts
before the line before it is complete does not count as written, because its
first four pixels are corrected with a word fetched for the interrupted line.
So after a start that arrives too soon, the back output of every line that
reads the interrupted or the new line from the store is not sent either.

Registers
---------

Registers are 32 bits wide at 4-byte aligned offsets. Address bits [1:0] are
ignored. Byte strobes apply to register writes. A clamp on write (``WINDOW``,
``GAIN``) applies to the value after the strobed bytes are merged with the
kept ones. Bits not listed read as 0 and ignore writes. The registers marked
*core* are held in the core clock domain (see Resets below).

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 12 46

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52464503
     - block identifier and version 3
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0
     - [0] front servo enable, [1] back servo enable, [2] line servo enable
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0x0
     - event bits, see below; [31] core in reset (read only)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - [14:0] one enable per ``STATUS`` bit; bits 7 and 11 are stored
       but have no event
   * - 0x010
     - ``WINDOW``
     - RW
     - 64
     - [8:0] window length in lines; a written value of [8:0] outside 64 to
       256 is stored clamped to that range
   * - 0x014
     - ``GAIN``
     - RW
     - 0x222
     - [2:0] front, [6:4] back, [10:8] line ``gain_shift``; each field is
       clamped to 4 on write
   * - 0x018
     - ``OVERLAP_MIN_PEAK``
     - RW
     - 1
     - [29:0] signed; an overlap estimate whose peak sum is below it is
       rejected
   * - 0x01C
     - ``SILHOUETTE_MIN_PEAK``
     - RW
     - 1
     - [29:0] signed; the same for the silhouette estimate
   * - 0x020
     - ``THRESHOLD``
     - RW
     - 2048
     - [11:0] a stitched pixel below it counts as product
   * - 0x024
     - ``INIT_FRONT_DELAY``
     - RW
     - 0
     - [7:0] signed front strip-B delay, 1/32 pixel
   * - 0x028
     - ``INIT_BACK_DELAY``
     - RW
     - 0
     - [7:0] signed back strip-B delay, 1/32 pixel
   * - 0x02C
     - ``INIT_LINE_DELAY``
     - RW
     - 128
     - [7:0] unsigned back line delay, 1/64 line; clamped to 64 to 192 when
       it is loaded
   * - 0x030
     - ``LOAD``
     - W, R
     - 0
     - write 1 to [0] to load the three initial delays at the next commit
       point (writing 0 has no effect); [0] reads 1 while the load is pending
   * - 0x040
     - ``LIVE_FRONT_DELAY``
     - RO core
     - see Resets
     - [11:0] front integrator, signed, 1/512 pixel; the live delay is [11:4]
   * - 0x044
     - ``LIVE_BACK_DELAY``
     - RO core
     - see Resets
     - [11:0] back integrator, signed, 1/512 pixel; the live delay is [11:4]
   * - 0x048
     - ``LIVE_LINE_DELAY``
     - RO core
     - see Resets
     - [11:0] line integrator, unsigned, 1/1024 line; the live delay is [11:4]
   * - 0x050
     - ``FRONT_ESTIMATE``
     - RO core
     - 0
     - [11:0] last front estimate e, signed, 1/32 pixel, or 0 when it was
       rejected; [16] end lag of an accepted estimate, [17] rejected, [31] an
       estimate has been made since the core reset
   * - 0x054
     - ``BACK_ESTIMATE``
     - RO core
     - 0
     - the same for the back overlap, 1/32 pixel
   * - 0x058
     - ``LINE_ESTIMATE``
     - RO core
     - 0
     - the same for the silhouette, 1/64 line
   * - 0x100 to 0x1FF
     - ``TAPS``
     - RW core
     - not reset
     - resampler taps, word p (phase p) at 0x100 + 8p
   * - 0x1000 to 0x1FFF
     - ``FRONT_CORRECTION``
     - RW core
     - not reset
     - front offset and gain, word n at 0x1000 + 8n
   * - 0x2000 to 0x2FFF
     - ``BACK_CORRECTION``
     - RW core
     - not reset
     - back offset and gain, word n at 0x2000 + 8n

Every other address answers DECERR, with read data 0, and a write to it has
no effect.

``STATUS`` bits are set by events in the core and cleared by writing 1 to
them. An event that reaches a bit in the ``aclk`` cycle of a write that clears
it leaves the bit set. ``irq`` is high while any ``STATUS`` bit in [14:0] and
its ``IRQ_ENABLE`` bit are both set.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bit
     - name
     - set when
   * - 0
     - ``UPDATE``
     - an estimation window closed and its estimates were committed
   * - 1
     - ``LOAD_DONE``
     - a load command was applied
   * - 2
     - ``LOAD_CLAMPED``
     - the line delay of a load command was outside 64 to 192 and was
       clamped (the reload at a core reset clamps it without this bit)
   * - 3
     - ``START_EARLY``
     - a front line start was accepted sooner than 2,250 cycles after the
       accepted start before it (see Pixel streams)
   * - 4, 8, 12
     - ``*_END_LAG``
     - an accepted front, back or line estimate peaked at an end lag
   * - 5, 9, 13
     - ``*_REJECT``
     - the front, back or line estimate was rejected
   * - 6, 10, 14
     - ``*_CLAMP``
     - the front, back or line integrator was clamped to its range

Read ``ID`` to tell the releases apart. Release 2.1 (``ID`` 0x52464501) has
no early-start event: its ``STATUS[3]`` always reads 0, and its
``IRQ_ENABLE[3]`` is stored without effect. Release 2.2 (``ID`` 0x52464502)
has the event as release 3.0 has it, but it needs ``rst_n`` low for at least
four ``clk`` cycles (see Resets). Everything else at the ports and registers
is the same in the three releases.

Memory words
~~~~~~~~~~~~

Each memory word is 64 bits wide and takes two 32-bit addresses: the word's
bits [31:0] at offset 0 and bits [63:32] at offset 4. A write changes only
the bytes whose strobes are set, without a read of the rest of the word.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - memory
     - word layout
   * - ``TAPS``
     - tap k (k = 0 to 3) of phase p in bits [16k+9:16k], signed, 8 fraction
       bits; the other bits are stored but unused
   * - ``*_CORRECTION``
     - input pixel 4n+i (i = 0 to 3) in bits [16i+15:16i]: gain in
       [16i+9:16i] (unsigned, 9 fraction bits) and offset in
       [16i+15:16i+10]

AXI behaviour
-------------

The slave serves one transaction at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and ``s_axi_awready`` and
``s_axi_wready`` rise together. When a read and a write are both waiting, the
slave takes the kind that it did not take last, so the first after the AXI
reset is the read. A read of an address that a waiting write targets
therefore returns the value from before or after the write according to that
order.

Register accesses complete in a few ``aclk`` cycles. An access to a memory
waits for a cycle in which the pixel path does not use that memory. The pixel
path leaves every memory free in most cycles, so an access waits only a few
core cycles for its slot. Responses are OKAY (0), SLVERR (2) for a core
resource while the core is in reset, and DECERR (3) for an unmapped address.

Coefficient writes and the pixel path
-------------------------------------

A correction word whose write response (``s_axi_bvalid``) comes at least 8
``clk`` cycles before a line start is used by the whole line. A write that
completes during a line may take effect from the written pixel on or from the
next line, because the next word is prefetched.

Resampler taps are read once per line at the commit point (line cycle 2,250)
and again, every few cycles, until the next line start. Taps written
before the commit point of line t are used from line t+1. Taps written between
the commit point and the next start are used from line t+1 or t+2.

Delays and loads
----------------

The servo and a load command are the only writers of the live delays, and they
write them only at the commit point, line cycle 2,250. A load command that is
pending at a commit point is applied there and wins over a servo update at the
same point: the three integrators take the initial delays with a fraction of
one half (8/16),
the line delay clamped to 64 to 192. The open estimation window is then
discarded. A load written after a commit point waits for the next line's. AXI
reads of the live delays return the values in force in that core cycle.

Resets
------

``rst_n`` and ``aresetn`` are each asserted asynchronously at the port and
taken into their own domain through two flip-flops, so every flip-flop of a
domain enters and leaves reset on a clock edge of that domain. In
``test_mode`` the reset ports act directly.

``aresetn`` alone returns every register of the AXI domain to its reset value
and cancels a pending load. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` can first rise on the fourth rising edge of ``aclk`` after
``aresetn`` rises (one edge sooner or later where the pin changes close to an
edge).
The pixel path keeps running on the configuration that it took at its last
line start until the next line start, and then takes the reset values. The
memories keep their contents.

``rst_n`` alone flushes the pixel path, drops both output valids, clears the
correlation sums and the estimates, and reloads the integrators from the
initial-delay registers when it is released. The memories and the AXI
registers keep their contents. The first line accepted is the first whose
start is at the input port 8 or more cycles after the first cycle in which
``rst_n`` is sampled high. A load that is pending when the core leaves reset
is applied at the first commit point.

``rst_n`` has no minimum width. A pulse that no ``clk`` edge samples low
resets nothing. A pulse that one or more edges sample low holds the core in
reset for at least four ``clk`` cycles. The AXI domain sees the core in
reset from the ``clk`` edge on which its reset asserts until the second
``aclk`` edge after the core leaves reset, and ``STATUS[31]`` shows that
view. A core reset alone therefore never sets a ``STATUS`` bit
and never raises ``irq``.

While the AXI domain sees the core in reset, an access to a core resource
(a core register or a memory) completes with SLVERR and has no effect, so an
access in the first few ``aclk`` cycles after ``rst_n`` rises may still
answer SLVERR. An access that the core acknowledged before its reset
completes normally: a memory write that the memory took before the reset
answers OKAY, and a memory read whose word the memory returned before the
reset answers OKAY with that word. An access that the core did not take is
withdrawn before the core leaves reset, so it never takes effect after an
SLVERR.

Test
----

``test_mode`` high bypasses both reset synchronizers, enables every clock gate
and disables the memories. ``scan_en`` high shifts the eight scan chains, each
of which holds flip-flops of one clock domain. Both clock ports are driven at
25 MHz during shift.
