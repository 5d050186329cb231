Fourth whole sign-off run
=========================

``SIGNOFF_ARGS=--record make signoff`` on commit 34797b9: the frozen RTL of
commit d2bf649, whose silhouette correlator pairs its lags symmetrically and
differences the counts over three lines, and the outline fixed at
2,113.44 x 1,409.94 um. The build folder was emptied first, so every stage
was rebuilt from synthesis. The sign-off run took 19 minutes and the
project's own checks 20 seconds more. The verdict::

   SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen`` and ``rebuilt`` apply to an ECO configuration, ``levels`` to a
hierarchy, ``faults`` to a configuration that plants faults, and ``record``
only writes ``runs/signoff.csv``. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - third run
     - fourth run
   * - setup slack, slow corner (ns)
     - +1.054
     - +1.090
   * - hold slack, fast corner (ns)
     - +0.088
     - +0.078
   * - cells after synthesis
     - 34,081
     - 34,002
   * - cell area (um2)
     - 866,372
     - 880,666
   * - core area (um2)
     - 2,973,730
     - 2,979,820
   * - power on the workload (mW)
     - 50.2
     - 48.6
   * - bench runs passing
     - 9 of 11
     - 11 of 11
   * - gate-level runs passing, both netlists, four starts each
     - 16 of 20
     - 22 of 22
   * - coverage of lines and branches
     - not judged
     - 98.7%, 97.5%
   * - mutants caught, all and control
     - not judged
     - 29 of 30, 18 of 20

Other figures of the fourth run: static IR drop 0.052% on VDD and 0.061%
(0.73 mV) on VSS, fed over all TopMetal1 straps; port skew at the slow corner
0.087 ns on ``clk`` and 0.022 ns on ``aclk``, with mean clock arrivals of
1.938 ns and 1.965 ns; clock slew 59 ps; 0 router violations, 0 opens, 0
antenna faults and 0 DRC markers from 590 rules; LVS with 0 opens and 0
shorts. The worst setup path runs inside the front overlap correlator's
accumulator, and the worst hold path into the front correction SRAM's data
input.

The project's own checks in ``make signoff`` all passed::

   Longest 4.155 ns (front flat_correction multiply_1), shortest 2.438 ns (front pixel_input input)
   Spread 1.717 ns, within 2.000 ns
   Flip-flop fanout, build/rfe/eco/rfe.odb: 8929 flip-flops, 9307 outputs, limit 24 loads
      23  u_line_delay.line_begin[0]$_DFF_PP0_/Q
   Floorplan check: passed (utilization of the synthesized cells 0.530, core is the frozen outline 2113.44 x 1409.94 um)
   SCAN SHIFT PASS
   FOUR-STATE PASS

The stage spread came out 0.24 ns lower than in the third run on the same
pixel-path RTL, which shows how much placement alone moves it.

Left open after this run
------------------------

* Three mutants survive (an SRAM enable stuck at 1, two registers without a
  reset); the verification plan gives the reasoning why none changes an
  output.
* The line estimate's window-to-window noise of 1 to 2/64 line, which lets
  ``endlag`` fail on another simulator's scene for the same seed (see the
  verification plan).
* The IR figure rests on feeding every TopMetal1 strap, and the kit's extra
  DRC rules were not run on this layout.

Repeat on commit 0e2f7d8
------------------------

After the clock tree, routing and ECO stages were given one script to read a
saved stage, ``SIGNOFF_ARGS=--record make signoff`` ran again from an empty
build folder on commit 0e2f7d8. The final DEF had the same SHA-256 as in the
fourth run (04831e45...), the verdict was again ``SIGNOFF PASS rfe: 29
passed``, every recorded figure was unchanged, and the project's own checks
passed with the same stage spread of 1.717 ns. The sign-off run took 23
minutes, beside a DRC run of the kit's extra rules.
