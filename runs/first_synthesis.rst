First synthesis and the choice of LAGS
======================================

The whole block was synthesized flat at the slow corner with the
functional constraints (``make synth``, commit 7b6c2dd of the RTL, with
``LAGS`` changed in a scratch copy of the top for 5 and 9). Synthesis keeps
every register, so the counts include the duplicated registers of the fanout
rule.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 26 30

   * - LAGS
     - cells
     - flip-flops
     - area (um2, with SRAMs)
     - worst slack at synthesis
   * - 5
     - 31,669
     - 8,487
     - 1,534,379
     - -1.30 ns
   * - 7
     - 33,256
     - 8,705
     - 1,558,536
     - -1.51 ns
   * - 9
     - 35,503
     - 8,909
     - 1,587,967
     - -1.62 ns

LAGS = 5 comes nearest the planned 32,000 cells (331 under), so the top's
default is 5. A lag costs about 790 cells in the two overlap correlators
together, where the plan assumed 1,200. The capture range of the overlap
loops is then 2 pixels either way.

The synthesis slack is the tool's own estimate with its wire model. The same
netlist at LAGS = 7 placed with a worst setup slack of +0.30 ns (see the
placement records).

Cells per unit
--------------

Each unit was also synthesized alone at 8.333 ns (slow corner, registers
kept). A unit alone has buffers at its ports that the flat block does not
need, so the sum is a little off the flat count.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14

   * - unit
     - instances
     - cells each
     - plan each
   * - ``pixel_input``
     - 2
     - 64
     - 50
   * - ``flat_correction`` (with its SRAM)
     - 2
     - 1,337
     - 900
   * - ``resampler``
     - 2
     - 4,112
     - 2,800
   * - ``overlap_correlator`` (LAGS = 5)
     - 2
     - 2,877
     - 5,200 at LAGS = 7
   * - ``line_delay`` (with its four SRAMs)
     - 1
     - 2,255
     - 1,800
   * - ``stitcher``
     - 2
     - 1,622
     - 1,400
   * - ``silhouette_profile``
     - 2
     - 466
     - 450
   * - ``silhouette_correlator``
     - 1
     - 3,534
     - 1,800
   * - ``peak_servo`` (LAGS = 5)
     - 1
     - 2,472
     - 1,800
   * - ``axi_registers``
     - 1
     - 1,800
     - 1,600
   * - ``line_timer`` and wrappers
     - 1
     - 81
     -

The resampler's four 12 x 10 multipliers in two stages take about 2,260
cells, the silhouette correlator's history holds 896 flip-flops, and the peak
servo's selection of 21 sums of 30 bits takes about 600 cells, so these units
are over their first estimates. The overlap correlators are under theirs.
The total stays near the plan, so the planned size of 32,000 cells stands.
