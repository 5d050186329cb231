Release 1.0
===========

Release 1.0 rests on two whole runs of ``make signoff``, each from an empty
build folder:

* signoff-6, ``SIGNOFF_ARGS=--record make signoff``: the layout flow ran on
  commit af5fd00 and the sign-off run on commit 0cb9459, which changes only
  the verification plan. It wrote ``runs/signoff.csv`` (committed in
  ed37bc7). The sign-off run took 21 minutes.
* signoff-7, ``SIGNOFF_ARGS=--release make signoff`` on commit ed37bc7, the
  release. The sign-off command refuses ``--record`` together with
  ``--release``, because a release compares its figures with the record, so
  the record had to come from a run of its own. The layout flow rebuilt the
  final DEF of signoff-6 to the bit (SHA-256 ``2bdecced...``), and the
  sign-off run took 21 minutes.

The verdict of the release run::

   SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

``frozen`` and ``rebuilt`` apply to an ECO configuration, ``levels`` to a
hierarchy and ``faults`` to a configuration that plants faults. ``record``
passed, with all 18 figures within 2% of signoff-6's. signoff-6 gave the same
verdict with 29 passed and ``record`` not applicable, because it wrote the
record.

Report lines
------------

From the release run::

   PASS  bench        15 of 15 items passed, 174 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  slack        42 of 42 items passed, 226 s
   PASS  gatesim      22 of 22 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 857 s
           note: survivor 10 (all): rtl/sram_512x64.sv:17: u_front_correction.u_sram.enable stuck at 1 ...
           note: survivor 90 (control): rtl/peak_servo.sv:502: u_peak_servo.step is never reset
           note: survivor 106 (control): rtl/line_delay.sv:215: u_line_delay.write_word is never reset
   PASS  rtl          7 of 7 items passed, 1049 s
           note: not a full proof: 135 of 29009 compare points rest on 20000 random cycles ...
   PASS  lvs          10 of 10 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1238 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The project's own checks of the same ``make signoff``::

   === four-state simulation of the RTL: pass (1 s)
   endlag: 21 of 24 seeds pass
   converge: 24 of 24 seeds pass
   silhouette: 24 of 24 seeds pass
   residual: 24 of 24 seeds pass
   === line-loop runs over 24 more seeds: open, listed in signoff/pending
   === scan shift through every chain of the routed netlist: pass (2 s)
   Longest 2.886 ns (front resampler select), shortest 2.220 ns (back line_delay add)
   Spread 0.666 ns, within 2.000 ns
   === flip-flop fanout, routed: pass (2 s)
   === floorplan, utilization, aspect, pin sides, macros and scan chains: pass (9 s)
   6 passed, 1 open, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - fourth whole run (34797b9)
     - release 1.0 (signoff-6 and signoff-7)
   * - setup slack, slow corner (ns)
     - +1.090
     - +0.242
   * - hold slack, fast corner (ns)
     - +0.078
     - +0.079
   * - cells after synthesis
     - 34,002
     - 34,397
   * - cell area (um2)
     - 880,666
     - 896,045
   * - wire length (m)
     - 2.357
     - 2.507
   * - power on the workload (mW)
     - 48.6
     - 48.1
   * - static IR drop, worst rail
     - 0.061%
     - 0.048% (0.57 mV)
   * - die area (um2), goal 3,134,300 to 3,134,400
     - 3,134,367
     - 3,134,367
   * - bench runs passing, coverage of lines and branches
     - 11 of 11, 98.7%, 97.5%
     - 11 of 11, 99.8%, 99.2%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - gate-level runs passing
     - 22 of 22
     - 22 of 22
   * - stage spread, routed (ns)
     - 1.717
     - 0.666
   * - most loads on one flip-flop
     - 23
     - 23

Port skew at the slow corner was 0.171 ns and the clock slew 84 ps, with mean
clock arrivals of 1.647 ns on ``clk`` and 1.655 ns on ``aclk``. The router and
the kit's deck found 0 violations, and LVS matched every pin.

The setup slack fell because the layout flow now holds the pixel-path stages
to their bounds while it places and repairs; the worst path lies in an
overlap correlator's sum (run records, pixel-path stage spread). The rtl
check proved the final netlist equal to the RTL at all but 135 of 29,009
compare points, the bits of the correction units' ``product_high``, which
rest on 20,000 random cycles. The equivalence check of the final against the
synthesized netlist (``equiv``) passed with ``scan_en`` held at 0 and the
scan outputs left out.

Open at release
---------------

* ``line-loop-seeds`` in ``signoff/pending``: ``endlag`` passes 21 of 24
  seeds (seeds 112, 117 and 121 end at 178 against 176). See the run
  records, line-loop estimator attempts.
* The views check (``make views-check``, not part of ``make signoff``) finds
  the slow model's hold at ``s_axi_wdata[7]`` 10.1 ps above the netlist's,
  against its tolerance of 10 ps (run records, hand-off views).
* The bench's eleven runs took 44 s together in the release run, against 40 s.
* The kit's extra DRC rules were not run by the sign-off command, and the
  run by hand did not finish (run records, extra DRC rules of the kit).
