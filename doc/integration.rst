Thunderbird-RFE integration notes
=================================

The block is delivered as one hard macro, ``rfe_top``, with its GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF and SDC. This document
lists what you must provide around it at chip level. Ports and registers are
in the interface document.

The macro measures 2,153.76 x 1,455.30 um, with the core of
2,113.44 x 1,409.94 um inside a margin for its power ring. The outline is
fixed.

Clocks
------

Drive ``clk`` at 120 MHz and ``aclk`` at 60 MHz, divided by two from the same
source, so that every rising edge of ``aclk`` coincides with a rising edge of
``clk``. The block times the two clocks together and has no synchronizer on
their data paths, so the two clock ports must be balanced at chip level as
they are inside the block: the mean arrival of ``aclk`` at its registers is
set within 100 ps of that of ``clk``. Both clock pins are at the centre of the
north edge.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active-low inputs, each sampled by
two flip-flops of its own clock domain, so a running clock is needed for a
reset to act. Hold each reset low for at least four cycles of its clock. The
constraints bound both ports with a maximum delay of 5 ns from the pin to the
synchronizers.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``in_*``
     - west
     - ``clk``
     - input delay 5.4 ns
   * - ``out_*``
     - east
     - ``clk``
     - output delay 3.7 ns
   * - ``s_axi_*``, ``irq``
     - north
     - ``aclk``
     - 7.5 ns each way
   * - ``scan_*``, ``test_mode``
     - south
     - both
     - 20 ns each way at the 40 ns shift clock

The budgets count from the mean clock arrival at the block's registers. Every
input drives one buffer, and every output is driven from a flip-flop through
a buffer. The block was timed with a ``sg13g2_buf_2`` driving each input and
20 fF on each output.

Power
-----

The supply pins are the vertical TopMetal1 stripes of VDD and VSS. Join them
from TopMetal2, which the block leaves free. Signals use Metal1 to Metal5.

The block's own static IR drop was 0.06% on each rail in the fourth whole
sign-off run, computed with every TopMetal1 stripe fed. The drops of the chip's
grid and of the block add, so the chip's grid must keep its drop to the
stripes within the rest of the 3% budget, and it should feed every stripe,
as the block's figure assumes. The block drew 48.6 mW on the workload run at
the typical corner.

Fill
----

The GDS holds filler cells in every row but no density fill. On the block
alone, a run of the kit's DRC script with its standard tables on the GDS of
commit 34797b9 reported the density rules AFil.g (Activ), M1.j, M2.j to M5.j
and M2Fil.h to M5Fil.h (metal), TM1.c and TM2.c, each once for the whole
block or once for each window, besides 6,144 off-grid Metal1 pin markers that
all lie inside the kit's SRAM layout. Run the kit's fill on the chip's merged
GDS, which fills the free space inside the block too, and keep TopMetal2 over
the block for the chip's grid and fill.

Test
----

In scan test, set ``test_mode`` high, which bypasses both reset
synchronizers, opens every clock gate's test enable and disables the SRAMs.
``scan_en`` selects shift. The eight chains each hold flip-flops of one clock
domain: seven on ``clk`` and one on ``aclk``. Drive both clock ports at
25 MHz while shifting. The SRAMs' built-in self-test pins are tied inactive
inside the block.
