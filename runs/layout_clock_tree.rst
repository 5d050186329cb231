Clock tree: SRAM read paths, SRAM hold and the aclk tree
=========================================================

The first clock tree was built on the placed design of LAGS = 5 with
``flow/cts.tcl`` in its first form: one tree for each clock, a cluster size of
8, a skew limit of 0.1 ns, and the design timed at the slow and fast corners
on estimated wires. The run decided three changes, to the placement and to
the tree.

What the first tree showed
--------------------------

Before any repair the stage report read::

   stage tree corner slow setup_wns -0.824 setup_tns -9.864 hold_wns -0.702 hold_tns -215.219
   stage tree corner fast setup_wns 2.336 setup_tns 0.000 hold_wns -0.305 hold_tns -97.489

The setup misses were all SRAM read paths of line banks 0 and 1, for example
``u_line_delay.u_bank1.u_macro/A_DOUT[30]`` to
``u_line_delay.capture[1][30]`` at -0.82 ns. The SRAM output drove a
``sg13g2_buf_1`` that stood at y = 986.6 um, above bank 0, while the pin is at
y = 705.2 um and the capture flip-flop at y = 733.3 um. The 0.17 pF on each
side of the buffer cost 1.1 ns. The buffer came from the placement repair:
the SRAM view gives ``A_DOUT`` a capacitance limit of 6.4e-14 in a file whose
unit is the picofarad, which no load meets, so every read data net got a
buffer, and with the channel rows taken by the capture fences the buffers
were legalized beyond the neighbouring SRAM.

The hold misses were all SRAM inputs (``A_BM``, ``A_DIN``), which need
0.36 ns of hold at the fast corner and about 0.7 ns at the slow one, against
flip-flops that drive them directly.

The mean clock arrival of the registers was 1.67 ns for ``clk`` and 1.01 ns
for ``aclk`` at the slow corner (0.79 and 0.47 ns at the fast one), so the two
trees were 0.66 ns apart, where the plan allows 100 ps.

Fixes
-----

* The placement keeps the SRAM read data nets as they are (``set_dont_touch``
  on them), so each output drives its capture flip-flop alone. Sign-off reads
  the view's limit as 64 fF, and the worst of these nets has 20 fF.
* Each SRAM clock pin gets a latency of -0.85 ns before the tree, which the
  tree builder builds as skew by an option of its own (see tools/). A first try that fed
  each SRAM from a higher tree net by hand loaded the trunk with long wires
  and made every register 0.3 ns later, so it was dropped.
* Buffers go in at the ``aclk`` root, one at a time, until the mean arrivals
  of the two clocks match at the slow corner.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (before repair)
     - first tree
     - with the fixes
   * - setup WNS, slow (ns)
     - -0.824
     - +0.013
   * - hold WNS, slow (ns)
     - -0.702
     - +0.111
   * - hold WNS, fast (ns)
     - -0.305
     - -0.008
   * - SRAM clock arrival, slow (ns)
     - 1.71 to 1.75
     - 1.11 to 1.16
   * - mean arrival clk / aclk, slow (ns)
     - 1.67 / 1.01
     - 1.95 / 1.90

After the setup and hold repair of the stage the slack was +1.08 ns (slow,
setup) and +0.10 ns (fast, hold) with 260 hold buffers. The tree with skew on
purpose is longer than the plain one (mean 1.95 against 1.67 ns).

The balance is set on estimated wires. After routing the ``clk`` tree reads
about 0.17 ns faster and the ``aclk`` tree 0.05 ns faster, so the ECO stage
measures the balance again on extracted wires (see the record of the first
layout sign-off).
