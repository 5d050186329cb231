First routed layouts and the layout sign-off checks
===================================================

Four layouts were taken from the placed design to GDS with ``make final``
(clock tree, routing, ECO and GDS merge) and checked with::

   signoff run signoff/rfe.toml --only slack,electrical,clocks,routing,antenna,placement,macros,grid \
       --out /var/cache/rfe-signoff/partial

The first was built from the RTL with LAGS = 5, the second from the RTL with
the balanced pixel-path stages, and the third from a later RTL of 33,318
cells with the constant pins of the capture flip-flops tied inside their
fences (see the record of the line-bank channels), and the fourth from the
RTL of commit b62809b (33,608 cells), with the parasitics handed to the timer
through a SPEF file. Only these eight checks were run. drc, lvs,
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

Third layout
------------

The global route had no overflow before or after its repair, and the ECO
again took one ``aclk`` root buffer out (``aclk`` 0.156 ns after ``clk`` on
extracted wires, 0.136 ns a buffer) and routed 710 nets again. All eight
checks passed::

   PASS  electrical   19 of 19 items passed, 118 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  routing      6 of 6 items passed, 530 s
   SIGNOFF PARTIAL rfe (not signed off): 8 passed

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - flow, after ECO
     - sign-off
   * - setup slack, func, slow (ns)
     - +0.926
     - +0.943
   * - hold slack, func, fast (ns)
     - +0.083
     - +0.081
   * - hold slack, shift, fast (ns)
     - +0.100
     - +0.092
   * - mean clock arrival clk / aclk, slow (ns)
     - 1.750 / 1.812
     - 1.849 / 1.856
   * - mean clock arrival clk / aclk, fast (ns)
     - 0.767 / 0.781
     - 0.808 / 0.790
   * - router violations
     - 0
     - 0
   * - cell area, without SRAMs (um2)
     -
     - 847,797
   * - utilization (%)
     - 59.6
     - 59.3

The trees are 7 ps apart at the slow corner and 17 ps at the fast one by
sign-off's figures. Stage run times on eight threads: placement 10 s, clock
tree 100 s, routing 76 s, ECO 38 s, GDS merge 10 s.

Fourth layout
-------------

The fourth layout is the one that ``build/rfe/final`` holds. The global route
had 2 gcell edges over the adjusted capacity (one track each) before and
after its repair, the ECO took one ``aclk`` root buffer out and routed 351
nets again, and all eight checks passed again::

   SIGNOFF PARTIAL rfe (not signed off): 8 passed

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - figure
     - flow, after ECO
     - sign-off
   * - setup slack, func, slow (ns)
     - +0.812
     - +0.773
   * - hold slack, func, fast (ns)
     - +0.075
     - +0.071
   * - hold slack, shift, fast (ns)
     - +0.104
     - +0.071
   * - mean clock arrival clk / aclk, slow (ns)
     - 1.603 / 1.622
     - 1.725 / 1.681
   * - mean clock arrival clk / aclk, fast (ns)
     - 0.719 / 0.702
     - 0.780 / 0.730
   * - cell area, without SRAMs (um2)
     -
     - 859,133
   * - utilization (%)
     - 59.6
     - 59.4

The worst setup path is again the overlap accumulator
(``u_front_overlap.sum[3][29]``). The worst hold end in both modes is the
input register ``u_front_input.port_data[2]`` behind ``in_front_data[2]``
at +0.071 ns. The trees are 44 ps apart at the slow corner and 50 ps at the
fast one by sign-off's figures. Stage run times on eight threads: synthesis
16 s, placement 11 s, clock tree 101 s, routing 78 s, ECO 45 s, GDS merge
11 s, 4 minutes 24 s from the RTL. The partial sign-off took 8 minutes.

Kit DRC deck
------------

The kit's KLayout deck (``run_drc.py``, main rules without the extra rules
and density, eight parts, 29 minutes) was run on the GDS of the second
layout. It found one kind of marker, ``metal1_pin_Offgrid``, 6,144 times,
1,024 for each SRAM. The SRAM's own layout holds 795 pin shapes of Metal1 off
the 5 nm grid, so the markers come from the kit's macro. Sign-off's drc takes
the kit's macros as black boxes, but whether it counts these markers was not
checked. The deck was not run on the third or fourth layout, and lvs was not
run.
