First routed layouts and the layout sign-off checks
===================================================

Two layouts were taken from the placed design to GDS with ``make final``
(clock tree, routing, ECO and GDS merge) and checked with::

   signoff run signoff/rfe.toml --only slack,electrical,clocks,routing,antenna,placement,macros,grid \
       --out /var/cache/rfe-signoff/partial

The first was built from the RTL with LAGS = 5, the second from the RTL with
the balanced pixel-path stages. Only these eight checks were run. drc, lvs,
power, ir, crossings, equiv, rtl and the other checks were not.

First layout
------------

The flow timed and repaired the functional mode alone, at the slow and fast
corners. After routing it read +1.474 ns of setup (slow) and +0.074 ns of
hold (fast), with no overflow, no router violation and no antenna violation.
Sign-off passed placement, grid, macros, antenna, clocks and routing and
failed two checks::

   FAIL  electrical   18 of 19 items passed, 141 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        41 of 42 items passed, 142 s
           fail hold/shift/fast_1p32V_m40C: -0.014194 ns (at least 0), scan_en to u_back_stitcher.store[32][2]$_DFF_P_/SCE; 2 of 25756 endpoints miss, by 0.0281 ns in all

The functional constraints hold ``scan_en`` at 0, so the port buffering left
it out and no step timed it. Its tree of inverters started at the port, and
two scan flip-flops hung on the port net itself, with 0.03 ns between the port
and their ``SCE`` pins.

Fixes
-----

* The placement puts a ``sg13g2_buf_4`` on the ``scan_en`` port before the
  design repair, which then builds the tree behind it.
* The clock tree, routing and ECO stages read both modes (``func`` and
  ``shift``) and time four scenes, each mode at the slow and fast corners, so
  that every repair sees the shift paths too.

The ECO stage also measures the balance of the two clock trees on extracted
wires. In the second layout ``aclk`` reached its registers 0.097 ns after
``clk`` at the slow corner, and one root buffer of ``aclk`` is 0.118 ns, so
the ECO took it out and routed the 384 nets that it touched again. A first
try of that ECO with the 0.1 ns hold margin of the earlier stages padded every
end between 0.074 and 0.1 ns with 998 buffers. The ECO now aims at 0.03 ns of
hold and added 6.

Second layout
-------------

All eight checks passed::

   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  routing      6 of 6 items passed, 537 s
   SIGNOFF PARTIAL rfe (not signed off): 8 passed

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - flow, route
     - flow, after ECO
     - sign-off
   * - setup slack, func, slow (ns)
     - +0.737
     - +0.737
     - +0.753
   * - hold slack, func, fast (ns)
     - +0.074
     - +0.081
     - +0.083
   * - hold slack, shift, fast (ns)
     - +0.101
     - +0.104
     - +0.090
   * - mean clock arrival clk / aclk, slow (ns)
     - 1.785 / 1.882
     - 1.785 / 1.781
     - 1.893 / 1.834
   * - mean clock arrival clk / aclk, fast (ns)
     - 0.787 / 0.814
     - 0.787 / 0.771
     - 0.836 / 0.793
   * - router violations
     - 0
     - 0
     - 0
   * - cell area, without SRAMs (um2)
     -
     -
     - 844,119
   * - utilization (%)
     - 59.7
     - 59.7
     - 59.5

Sign-off reads the slow corner with its larger wire capacitance, so it sees
both trees later than the flow's extraction does, ``clk`` by 0.11 ns and
``aclk`` by 0.05 ns. The trees are 59 ps apart at the slow corner and 43 ps
at the fast one by sign-off's figures, inside the 100 ps of the plan. The
worst setup path is the 30-bit accumulator of the overlap correlator
(``u_front_overlap.product[1][1]`` to ``u_front_overlap.sum[1][29]``). The
worst hold end is an SRAM input, ``u_back_correction.u_sram.u_macro/A_DIN[30]``,
with +0.083 ns at the fast corner, which the early SRAM clocks and the
0.1 ns hold margin of the earlier stages cover.

Stage run times on eight threads for the second layout: clock tree 90 s,
routing 70 s (detailed routing 14 s), ECO 41 s, GDS merge 7 s. The partial
sign-off took 9 minutes.
