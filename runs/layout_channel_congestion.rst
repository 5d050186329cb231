Global route: the line-bank channels
====================================

The clock tree database of the first tree with the fixes above was routed
globally on Metal1 to Metal5 with the layer adjustments that the tool notes
suggest for this kit at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above, and
0.9 on Metal1, which carries the rails), to judge the overflow before any
detailed routing.

First global route
------------------

The route overflowed by 9,723 tracks on 3,087 gcell edges. The congestion
report put nearly all of it in the 70 um channel between line banks 1 and 0,
at its west mouth (x = 1,310 to 1,340 um, y = 705 to 770 um), with about 49
horizontal wires on gcell edges that hold 24. Most of the nets there were
ties of the SRAM test pins, for example a ``sg13g2_tielo`` at
(1,636, 987) um that drives ``u_line_delay.u_bank0.u_macro/A_BIST_BM[24]``
on the bottom edge of bank 0, 210 um away. Each SRAM has 143 such tie cells.
The capture fences are exclusive and take every row of the channel, so the
tie cells were legalized above bank 0 or west of the stack, and their wires
ran the length of the channel.

Fix
---

The placement now adds the tie cells of each SRAM's pins to that SRAM's
capture fence and puts each under its pin before legalizing. The fence holds
64 capture flip-flops (1,075 um of row) and 143 tie cells (275 um of row)
in 2,352 um of row.

With the tie cells in the fences the overflow fell to 972 tracks. The rest
lay at the same mouth and on the strip between the SRAM stack and the east
edge of the die, where shared write data and mask nets of the four banks run
from the upper channel to the lower one. These were one to five tracks over
on each edge, so the adjustments were lowered and compared:

.. list-table::
   :header-rows: 1
   :widths: 52 24

   * - adjustments Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - overflow (tracks)
   * - 0.9 / 0.65 / 0.5 / 0.15 / 0.15, tie cells outside the fences
     - 9,723
   * - 0.9 / 0.65 / 0.5 / 0.15 / 0.15
     - 972
   * - 0.9 / 0.55 / 0.4 / 0.15 / 0.15
     - 359
   * - 0.9 / 0.45 / 0.35 / 0.1 / 0.1
     - 28
   * - 0.8 / 0.45 / 0.35 / 0.1 / 0.1
     - 14
   * - 0.8 / 0.4 / 0.3 / 0.05 / 0.05
     - 4

The last set is the flow's. In the routing stage, which routes with timing,
the first full run had no overflow, and the second layout had 5 gcell edges
over the adjusted capacity before repair and 4 after (one track each), all
with free tracks. The stage stops when more than 10 edges
overflow. The detailed router finished each time with no violation in
under 20 s on eight threads.

Constant pins of the capture flip-flops
---------------------------------------

A later netlist (33,318 cells) overflowed again on 12 gcell edges at the same
mouth, one to three tracks each, which the stage's limit of 10 stopped before
detailed routing. Lower adjustments (0.3 on Metal2 and 0.2 on Metal3) still
left 4 edges. The capture flip-flops have no reset, so their reset pins are
tied high, and the placement repair fed these pins through trees of
``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells, many of them beyond the channels,
whose wires ran into the channel mouths beside the SRAM signals.

The placement now gives each constant input of a fenced flip-flop a tie cell
of its own inside the fence, beside the pin, and removes the buffers left
without loads: 372 pins were tied and 53 cells removed.

.. list-table::
   :header-rows: 1
   :widths: 52 24

   * - global route of the 33,318-cell netlist
     - overflow (tracks on gcell edges)
   * - flow's adjustments, reset pins fed from outside the fences
     - 21 on 12
   * - 0.8 / 0.3 / 0.2 / 0.05 / 0.05, reset pins fed from outside
     - 7 on 4
   * - flow's adjustments, reset pins tied in the fences
     - 0
   * - 0.8 / 0.65 / 0.5 / 0.15 / 0.15, reset pins tied in the fences
     - 691 on 293

The routing stage then had no overflow before or after its repair, and the
detailed router finished with no violation.

What stays open
---------------

The channels carry every signal of two banks horizontally, because the
SRAMs block Metal1 and Metal3 and most of Metal4 over their area. The margin
is small: by a count of the SRAM pins and capture flip-flops, about 430
signals leave each channel at its west mouth. A wider
channel or write data registers placed at each channel's mouth would give
room, but both change the floorplan of the plan and were not tried.
