Extra DRC rules of the kit
==========================

The sign-off run checks the GDS with the kit's KLayout deck but leaves out the
deck's extra rule set (``sg13g2_maximal``), as it does at any release of over
10,000 cells. Two hand runs of the kit's own DRC script with its extra rules
did not finish, and the sign-off command, given ``[decks] extra_rules = true``,
then ran them on the release GDS and finished with no marker.

Sign-off run with the extra rules
---------------------------------

``signoff/rfe_extra.toml`` holds the project's configuration with the extra
rules turned on, and was run alone::

   signoff run signoff/rfe_extra.toml --only drc --out OUT

The GDS was that of release 1.1 (the build folder of signoff-9). Release 1.2
rebuilt the same final DEF to the bit, and its GDS has the same cells and
shapes (KLayout's layout comparison), the two files differing only in the
GDS time stamps. The run (drc-extra-1) started at 09:44 UTC on 2026-12-21,
beside the other jobs of the session, and ended after 5,378 s::

   PASS  drc          3 of 3 items passed, 5378 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

   deck: ran 862 KLayout rules (590 in the main run of signoff-9)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - rules
     - rules run
     - markers
   * - main rules of the release run
     - 590
     - 0
   * - extra rules: latch-up (``LU.a``, ``LU.c``, ``LU.c1``, ``LU.d``,
       ``LU.d1``), wells and buried layers (``NW``, ``NBL``, ``PWB``),
       wide-metal spacing and slots (``M1.c`` to ``M5.d``, ``Slt``), fill
       shapes, vias, devices, pads and seal ring
     - 272
     - 0

The run was repeated (drc-extra-2) on the GDS of signoff-12, the repeat of
the release run on another machine of 15 cores, whose final DEF is again
that of release 1.1 to the bit. It started at 13:06 UTC on 2026-12-21, beside
the last six minutes of signoff-12 and two bench runs, and ended after
1,835 s with the same result::

   PASS  drc          3 of 3 items passed, 1835 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

   deck: ran 862 KLayout rules; drc_violations 0

Release 2.0 has a new layout, and the run (drc-extra-3) was made on the GDS
of layout-trial-12, whose final DEF signoff-14 and the release run
signoff-15 rebuilt to the bit. KLayout's layout comparison found the GDS of
signoff-15 identical to it in cells and shapes. It started at 16:34 UTC on
2026-12-21, beside signoff-14 and the hand-off views, and ended after
2,073 s::

   PASS  drc          3 of 3 items passed, 2073 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

   deck: ran 862 KLayout rules; drc_violations 0

No rule of the extra set has a marker in any of the three runs, so nothing
was changed in the flow. The SRAMs are black boxes in this check as in the main one.
Density was not checked, because the block's GDS has no fill (see below).

Hand runs of the kit's script
-----------------------------

Before the sign-off run, the kit's DRC script was run by hand, with its extra
rules, on the block's GDS::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=rfe.gds --run_dir=run --topcell=rfe_top --mp=2 --density_thr=N

The script runs the standard tables, the density deck and the extra rule set
side by side. It was started at the beginning of a session in the background,
beside the other work of that session, and stopped before the session ended.

Runs of the kit's script:

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - GDS
     - started (UTC)
     - extra rule set
     - standard tables and density
   * - commit 0e2f7d8 (sign-off run signoff-5), density threads 3
     - 2026-12-21 00:33
     - stopped after 2 h 18 min, not finished
     - all 38 finished, the slowest (``angle``) in 19.5 min
   * - commit af5fd00 (release 1.0: the GDS of signoff-6, whose final DEF
       the release run rebuilt to the bit), density threads 2
     - 2026-12-21 02:37
     - stopped after 2 h 9 min, not finished
     - all 38 finished, the slowest (``angle``) in 18.8 min

The extra rule set writes no progress to its log between its start ("deep mode
is enabled for sg13g2_maximal runset") and its end, and its report is written
only at the end, so a stopped run gives no partial result. It ran on one core
(2 h 28 min of processor time in the first run and 2 h 18 min in the
second), so a run of several hours is needed at this size. It did not finish
in either run. The sign-off command splits the extra rules over several
processes and tiles, which is why its run finished.

Markers of the standard tables
------------------------------

On the GDS of commit 0e2f7d8 the standard tables and the density deck gave the
markers below. The density rules fail because the block's GDS has no density
fill, which the chip's fill of the merged GDS adds (see the integration
notes). Each marker was compared with the six SRAM outlines, which the
floorplan fixes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - rule
     - markers
     - inside an SRAM
     - meaning
   * - ``metal1_pin_Offgrid``
     - 6,144
     - 6,144
     - Metal1 pin shapes of the kit's SRAM layout off the grid
   * - ``AFil.g``
     - 1
     - 0
     - Activ density of the whole block
   * - ``M1.j``, ``M2.j`` to ``M5.j``
     - 1 each
     - 0
     - metal density of the whole block
   * - ``M1Fil.h``
     - 1
     - 0
     - Metal1 density in a window
   * - ``M2Fil.h``, ``M3Fil.h``, ``M4Fil.h``, ``M5Fil.h``
     - 13, 12, 11, 15
     - 0
     - metal density in a window
   * - ``TM1.c``, ``TM2.c``
     - 1 each
     - 0
     - TopMetal1 and TopMetal2 density of the whole block

No other rule of the standard tables has a marker. On the release GDS the
standard tables and the density deck gave the same markers, except that
``M1Fil.h`` had none.
