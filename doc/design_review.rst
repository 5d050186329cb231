Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan added cases 12
to 15, case 16 came from the bench after the silhouette correlator had been
changed for case 12, case 17 from the sign-off command's mutant check
after the clock gates went in, and case 18 from a trial without the clock
gates' reset term. Cases 19 to 23 come from the review of the 144 MHz speed
grade, in which a reviewer had the requirements, the plan and the endpoint
slacks of the routed release 1.2 layout timed at the new period. Cases 24 to
28 come from the review of the spare field and the input registers of release
2.1, in which a reviewer had the requirements, the plan and the release 2.0
figures. Cases 29 to 33 come from the review of the late change in metal
only of release 2.2, in which a reviewer had the requirements, the plan,
release 2.1's documents and RTL of the register file and line timer, and the
synthesized netlist of release 2.1. Cases 34 to 36 come from the review of
the new base layers of release 3.0, in which a reviewer had the requirements,
the plan, release 2.2's interface, specification and RTL of the reset
synchronizer, top level, register file and line timer, the early-start patch
and the run records of the spare field, the input registers and the
early-start change. Each case is fixed in the specification. The
last column names the testbench run (see the verification plan), the check
or the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the lag taken the other way round, an edge that strip A shows at
       overlap pixel 40 and B' at 42 peaked at k = -2 while the delay had to
       grow by 2 pixels, and the silhouette lag had the same sign. Every
       integrator that adds its error ran away to its clamp.
     - high
     - Lags defined as gA[j] gB'[j+k] for the overlaps and as front line t
       against back line t - k for the silhouette, so the peak lag is the
       needed change and every integrator adds.
     - ``converge``: overlaps start 2 pixels off, silhouette 1 line off; each
       settles within one LSB
   * - 2
     - The window closes at line cycle 2,047 and the next line start reaches
       the logic at 2,401, so delays committed at the line start came 354
       cycles after the close, against 352.
     - high
     - A fixed commit point at line cycle 2,250, 203 cycles after the close.
     - ``workload``: its figure ``update_cycles``, the time from the close to
       the rise of ``irq``, was 211 cycles in the run record Release 1.0
   * - 3
     - Taps fetched for phase 6, then a load landing before the line start
       changed the delay to phase 13, and the line was resampled with the
       wrong taps.
     - medium
     - Taps read after the commit point and again while idle; a load after
       the commit point waits for the next one.
     - ``load``: load between the commit point and the line start
   * - 4
     - At LAGS = 7 an error of 2.75 pixels peaks at the end lag; rejecting
       end-lag peaks left the delay stuck, so the capture range was only
       (LAGS-2)/2.
     - medium
     - An end-lag peak moves the delay by that lag without a fit and sets a
       status bit.
     - ``endlag``: start (LAGS-1)/2 - 0.25 pixels off, 1.75 pixels at the
       chosen LAGS of 5, and the line delay 1.75 lines off
   * - 5
     - With a floor shift of e >> gain_shift, a residual of +15/32 pixel was
       never corrected while -1 was, so noise walked the delay one way.
     - medium
     - ``gain_shift`` 0 to 4 with 4 integrator fraction bits, so the addend is
       exact.
     - ``residual``: residuals of both signs at every gain; the integrators
       are also loaded in the middle of the LSB, so that a loaded delay does
       not drop on the smallest negative step
   * - 6
     - After a core reset at a delay of 3.0 lines, the first three back lines
       read banks that were not written since the release and entered the
       first silhouette window.
     - high
     - Per-bank written-since-reset flags; the back output stays invalid until
       both source lines are written; the first window opens eight lines
       after the first accepted line.
     - ``core_reset`` at line delays of 1.0 and 3.0 lines
   * - 7
     - A load of line delay 32 gave m = -1 and read the bank being written; a
       line start in the first cycle after release found correction word 0
       not fetched.
     - medium
     - Loaded line delay clamped to 64 to 192 with a status bit; delay
       registers reset in range; the first line accepted starts 8 or more
       cycles after release.
     - ``load`` (out-of-range load), ``core_reset`` (a start in each of the
       first cycles)
   * - 8
     - ``aresetn`` asserted just before the ``clk`` edge that copies a pending
       coefficient write let the core capture a request with a half-cleared
       address; ``rst_n`` changed SRAM inputs between clock edges.
     - medium
     - Both resets are asserted and released on a clock edge of their domain;
       every AXI request to the core is a level that the AXI reset clears on
       an ``aclk`` edge; the AXI domain sees the core's reset state through a
       two-flop synchronizer.
     - ``core_reset`` and ``axi_reset`` with coefficient writes in flight,
       then the tables read back; the crossings check in the run record
       Release 1.0
   * - 9
     - The unit table summed to 26,200 cells at LAGS = 7, 18% under 32,000,
       and left out tie cells, clock gates and duplicated registers.
     - medium
     - Table revised per instance; LAGS set from the first synthesis; the
       planned size corrected rather than padded.
     - run record First synthesis and the choice of LAGS
   * - 10
     - An 8:1 integer-select stage took about 1.3 ns while the other stages
       took 3 to 5 ns; the SRAM read path (about 7.1 ns) had not been
       excluded.
     - medium
     - Stages planned at 1.5 to 3.5 ns with short stages merged; SRAM to
       capture flip-flop counted as storage.
     - stage report of the routed design in the run record Release 1.0
       (spread 0.666 ns), and the run record Pixel-path stage spread
   * - 11
     - The integer select reached 192 mux select pins and the broadcast
       strip-B gradient 56 loads at LAGS = 7, against 24 per flip-flop.
     - medium
     - Each tap's select and its selected operand registered a stage ahead;
       one copy of the broadcast gradient for every three lags, and for
       every lag since release 1.1; every other wide fanout duplicated (see
       the specification's Fanout section).
     - fanout report of the routed design in the run record Release 1.0
       (at most 23 loads) and in sign-off run signoff-8 (at most 24 loads)
   * - 12
     - Raw silhouette counts favour the lag at which the back counts are
       larger: with front and back aligned and a product entering one bin
       during a 64-line window, S[-2] exceeded S[0] and a correct delay of
       2.0 lines was driven to the 1.0 clamp. A flat result picked the end
       lag -2.
     - high
     - The silhouette correlates line-to-line differences of the counts, and
       equal peaks resolve towards lag 0, so a flat result reaches the fit
       and is rejected.
     - ``silhouette_ramp``: the case as found, one bin's count rising
       through the window; the delay stays. ``silhouette``: several products
       entering; the delay stays
   * - 13
     - The reset synchronizer's output was asserted asynchronously, so a
       core reset could change the address and write enable of a coefficient
       write inside the setup window and overwrite the wrong word.
     - medium
     - Each reset passes through two flip-flops without a reset of their own,
       so it is asserted on a clock edge too.
     - ``core_reset`` with coefficient writes in flight, tables read back
   * - 14
     - A delay load in mid-window was followed by a servo step measured with
       the old delay, which moved a correctly loaded delay by almost 2 pixels.
     - medium
     - A load discards the open window and its sums; the next window opens
       once the history holds only lines made with the new delays.
     - ``load``: load in mid-window, the loaded delay stays
   * - 15
     - After a core reset the live delays were reloaded but the taps were not
       read again, so the first line used the taps of the old phase, and
       correction word 0 had been fetched before software could load it.
     - medium
     - While no line is in progress, correction word 0 and the taps of the
       live delays are read again every few cycles, and the first line is
       accepted only after those reads.
     - ``core_reset``: reset with live delays away from the initial ones and
       a new correction word 0
   * - 16
     - With the front line fixed at t - 2 and only the back line moved, the
       first and last lines of a window entered S[-1] and S[+1] unequally.
       With the sides aligned and three products entering during a 64-line
       window, the estimate read +1/64 line and moved a correct delay at gain
       shift 0. Differences over one line also gave the correlation a cusp at
       its peak, for which the parabolic fit returned about half the offset,
       so from 1.75 lines off the line delay stopped 2 LSB short after five
       windows.
     - medium
     - Lag k pairs front line t - f(k) with back line t - f(k) - k, f(k) =
       floor((2 - k) / 2), so S[k] and S[-k] add the same pairs of lines when
       the sides are aligned; the counts are differenced over three lines.
     - ``silhouette`` (correct delay, products entering) and ``endlag``
       (1.75 lines off); both now pass
   * - 17
     - A clock gate that opened in more cycles than needed, a gated clock on
       the falling edge and a memory enabled in every cycle changed no
       output, so four mutants of the sign-off command's mutant check
       survived every testbench run.
     - low
     - The specification gives the edges of every gate and the enabled
       cycles of every memory on a steady line and for each AXI access, and
       puts every gated clock edge on an edge of its domain clock.
     - activity check: the four mutants fail it
   * - 18
     - With the clock gates closed during a reset, the stitcher's weight,
       which has no reset, kept its power-up value until the end of the
       first overlap, and the first stitched line after power-up was wrong
       (pixel 0, in 28 of 64 bench runs from random register values).
     - high
     - Every gate opens while its domain's reset is asserted, so registers
       without a reset are loaded during it.
     - gate-level bench runs from random starts (sign-off ``gatesim``);
       run records, reset term of the clock gates
   * - 19
     - A 30-bit sum split into a lower and an upper part completes one cycle
       after its last product, but a sum gate that closes with the last
       product (63 and 16 edges a window line) leaves the carry of that
       product unadded. A window whose last product is -100 with a lower part
       of 5,000 gives C[k] 32,768 too small, and the fit no longer matches the
       model.
     - high
     - The gate of a split sum opens one cycle longer (64 and 17 edges), its
       carry register clears with the sums, and the activity table gives the
       new counts with that reason.
     - correlator carry check (windows whose last product is negative and
       carries; fails with the gates closed on the last product) and the
       activity check with 64 and 17 edges
   * - 20
     - With ``aclk`` written as 13.889 ns beside ``clk`` at 6.944 ns, an
       ``aclk`` edge falls 1 ps after a ``clk`` edge, so every path from
       ``clk`` to ``aclk`` (such as the memory acknowledge to
       ``s_axi_rdata[21]``) is timed in 1 ps and fails by about 5 ns.
     - medium
     - ``aclk`` is written as exactly twice the ``clk`` period, 13.888 ns.
     - sign-off timing in ``func`` at both corners (signoff-14 and signoff-15)
   * - 21
     - The east outputs (``out_back_start`` +0.05 ns at 144 MHz) were missing
       from the budget table, and the west inputs had +0.10 ns of setup and
       +0.09 ns of hold. A rebuilt clock tree moved the port registers by up
       to 0.17 ns in release 1.0.
     - medium
     - The clock tree step clocks the output registers about 0.2 ns early and
       keeps the input registers at the mean arrival, all within 300 ps of it
       (the sign-off allows 500 ps in a block with macros), and the port slack
       is reported after the clock tree.
     - port timing report of the clock tree stage and the sign-off's clocks
       and slack items (signoff-14 and signoff-15)
   * - 22
     - A goal of 38.0 mW at 144 MHz lets the shared layout draw 31.7 mW at
       120 MHz, over release 1.1's goal of 31.1 mW, and was called within 2%
       while it is 2.02%.
     - medium
     - One goal, 38.0 mW at 144 MHz (633 nJ a line, 2% over release 1.1's
       621 nJ for the cells that timing repair upsizes), replaces the 120 MHz
       goal, with that reason in the sign-off configuration.
     - sign-off power goal in the release run (signoff-14 and signoff-15)
   * - 23
     - The plan gave the estimators 141 spare cycles, but the sequencer
       starts at line cycle 2,130 and ended at 2,191 with the commit at 2,250,
       which leaves 58. A later commit would change the 151 idle cycles and
       the counts of tap and word-0 reads that the activity check compares.
     - medium
     - The slower adder steps must end before the commit point, which stays
       at line cycle 2,250. They end by line cycle 2,237 at every ``LAGS``,
       because they start 8 cycles sooner for each pair of lags beyond five.
     - ``workload``: its figure ``update_cycles`` (211, unchanged), and the
       activity check's idle-cycle, tap and word-0 counts
   * - 24
     - The 53 spare clock gates on the ``clk`` tree switch their clock pins in
       every cycle, about 0.16 mW before their wires and buffers, against
       0.65 mW of margin under 38.0 mW, and fixing clusters before the tree is
       the kind of placement change that moved the tree builder's result by
       1.4 mW in release 2.0.
     - high
     - The field is judged at the tree stage against release 2.0's 1,821
       buffers and 6.90 mW of clock power. Balanced as sinks, the gates took
       the clock power to 8.08 mW and the block to 38.42 mW, so they are
       joined after the tree to the nearest leaf net of their clock with
       room for a load. The goal stays at 38.0 mW.
     - tree-stage trials in the run records (spare cell field); sign-off
       power goal in the release run
   * - 25
     - A plain spare flip-flop brought into use is on no chain, and with its
       gate's test enable tied low its clock in shift follows a functional
       enable that shifting scrambles, so the changed block no longer has
       full scan.
     - medium
     - Spare flip-flops are scan flip-flops, inserted before the chains are
       stitched and stitched by location; each spare gate's test enable is on
       the test-enable net of the other gates.
     - scan shift simulation through every chain of the routed netlist; the
       spare-field report's scan and test-enable checks; the trial change's
       ``shift`` timing (spare-trial-6)
   * - 26
     - Clusters kept out of the channel blockages leave the east end of the
       lower line-bank channel 720 to 790 um from any spare, so a change to
       the read data of bank 2 or 3, limited to 64 fF, cannot use one.
     - medium
     - Small clusters stand along each channel inside its capture fences,
       clear of the channel's mouth.
     - spare-field report: farthest row point from a cluster, channels
       included (149.2 um)
   * - 27
     - Equal setup and hold slack at the pixel inputs cannot be had by moving
       the flip-flops to their pins: a cell's delay counts about 2.5 times
       more at the slow corner, and the best equal point, about +0.12 ns,
       would lower the block's worst setup slack.
     - medium
     - Each input flip-flop is held at a distance that the flow sets, behind
       one cell, with hold at the flow's 0.10 ns margin and the rest to
       setup, and a placement is kept only if setup plus 2.5 times hold does
       not fall below release 2.0's 0.5165 ns.
     - port timing reports of the clock tree and ECO stages; sign-off slack
       (run records, pixel input registers)
   * - 28
     - A new bench run for survivor 91 needs a 64-line window, about 4 s more,
       which takes the bench from 47 to about 51 s against 40 s.
     - low
     - The test goes into the scene of an existing window run,
       ``axi_reset``, and keeps every check of that run.
     - sign-off mutant check (mutant 91 caught, run mutants-stripe-1); bench
       time in the release run
   * - 29
     - A start held high with valid for two cycles is accepted twice while
       ``idle`` is low, so a toggle that flips on every early start flips
       twice in two ``clk`` cycles, and ``aclk``, at one of its two phases,
       sees neither flip. With start tied to valid, 2,048 early starts a line
       flip it an even number of times.
     - medium
     - The toggle flips only when the early term rises, with one more core
       flip-flop for the term's last value.
     - ``extremes``: 2- and 3-cycle start pulses with the first cycle at
       both ``aclk`` phases, and a start tied to valid for a line, each one
       event
   * - 30
     - Release 2.1's netlist already holds ``status[3]`` with its clear,
       read and ``irq`` logic, so stages and a status bit built in spare
       flip-flops would duplicate it, and the change's synthesis would name
       a ``status[3]`` whose next state differs from the old one's.
     - high
     - The event joins the ``D`` pin of the existing ``status[3]``. Spares
       hold only the two core flip-flops and the three stages that synthesis
       had removed.
     - ``equiv`` and ``rtl`` of the change's sign-off configuration; the
       bench's ``STATUS[3]`` checks on the change's final netlist
   * - 31
     - Stepping ``ID`` to 0x52464502 moves a term from read-data bit 0 to
       bit 1, which needs functional pins moved, and an unqualified index-0
       term would set bit 1 on reads of the memories and of unmapped
       addresses.
     - medium
     - The ECO script names every functional pin that it moves and refuses
       others. The term is the one that synthesis gave the ``ID`` register,
       moved from bit 0 to bit 1 of the local registers' read value, so it
       is qualified as before.
     - ``ordering``: reads of 0x000, 0x100, 0x1000, 0x2000 and 0x3000 on the
       RTL and on the change's final netlist; the pin list in the ECO log
   * - 32
     - A base built from a committed 2.1 netlist while the RTL holds 2.2
       fails the placed equivalence of every landing, and the requirements
       keep a frozen design's RTL and scripts as they are.
     - high
     - The RTL and the flow stay at release 2.1 and rebuild the base to the
       bit. The change is a patch applied to a copy, whose synthesis is the
       change's netlist, with its own build folder and sign-off
       configuration, and ``make signoff`` runs both.
     - the placed equivalence of CI on the base; ``make base-check`` against
       release 2.1's SHA-256; the change's sign-off run (all in release 2.2,
       whose commit 3288a5d holds them)
   * - 33
     - The activity check expects every spare clock gate closed in every
       span, and a used ``aclk`` cluster gate with its enable on tie-high
       passes all its clock's edges, so the check fails on the changed
       layout.
     - low
     - The activity check takes the change's opened gates with their clocks
       and expects each to pass every edge of its clock.
     - ``make activity-start-early``, and its fault run with one opened gate
       left out (release 2.2); from release 3.0, ``make activity-open-fault``
       on the final netlist
   * - 34
     - ``rst_n`` low across ``clk`` edge 9 only gives a synchronized core
       reset from edge 10 to 11 that clears the event toggles. A view that
       asserts at 10 and is released through two ``aclk`` flip-flops is high
       again at 16, when the cleared toggle reaches the edge detector between
       stages 2 and 3, so ``STATUS`` is set as in release 2.2. A correction
       write raised at ``aclk`` edge 10 is taken by the core at 12, after the
       register file answered SLVERR.
     - high
     - The synchronized core reset is stretched to four ``clk`` cycles at
       least and the view is released only after it, so the stages settle
       under the mask and the request is withdrawn before the core leaves
       reset.
     - ``core_reset``: ``rst_n`` pulses of one ``clk`` cycle at both
       ``aclk`` phases, one shorter than a cycle, one in mid-traffic with an
       access in flight, each followed by the first access; seen to fail on
       release 2.2's RTL
   * - 35
     - A back correction write taken by the SRAM at ``clk`` edge 22 or 23
       with ``rst_n`` low across edge 22 is acknowledged at 24, but an
       asynchronous view low since 23 makes the register file answer SLVERR
       at ``aclk`` edge 24 for a word that was written. The tap port has the
       same path.
     - high
     - A waiting access answers SLVERR only once the view was also asserted
       at the ``aclk`` edge before, so an acknowledge that the core has
       already given is taken first. The same sweep showed that a read
       acknowledged on the edge on which the reset asserts could be answered
       with a word that the reset's open gate reloaded, so the port read-data
       gates stay closed in reset.
     - ``core_reset``: the sweep of a core reset from 8 cycles before to 20
       after a correction access and a tap access, unchanged from release
       2.2
   * - 36
     - With +0.290 ns of setup and +0.105 ns of hold at the pixel inputs,
       raising hold to +0.12 ns costs about 0.038 ns of setup, which leaves
       the combined figure at the old floor of 0.552 ns, on a tree that the
       spare-clock change alters on purpose.
     - medium
     - The combined floor is the two slack floors together
       (0.20 + 2.5 x 0.12 = 0.50 ns), and the input flip-flops' clock arrival
       becomes a target of the clock tree step.
     - port timing report after the tree and after routing in every layout
       trial of the release (run records, spare clocks); sign-off slack
