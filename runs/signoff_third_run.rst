Third whole sign-off run
========================

``make signoff`` on commit d9be6a1: the scan outputs gated by ``test_mode``
and buffered, the integrators loaded in the middle of the LSB, the kit's
extra DRC rules left out. Every stage was rebuilt from synthesis. The
sign-off run took 20 minutes and the project's own checks one more. The
verdict::

   SIGNOFF OPEN rfe (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Every failing item stands in ``signoff/pending``. The run was recorded with
``--record`` in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - second run
     - third run
   * - setup slack, slow corner (ns)
     - +0.781
     - +1.054
   * - hold slack, fast corner (ns)
     - +0.066
     - +0.088
   * - cells after synthesis
     - 33,602
     - 34,081
   * - cell area (um2)
     - 858,413
     - 866,372
   * - power on the workload (mW)
     - 47.2
     - 50.2
   * - electrical
     - FAIL (scan_out port buffers)
     - PASS
   * - gate-level runs passing
     - 16 of 20
     - 16 of 20

Other figures of the third run: static IR drop 0.06% (0.68 mV) fed over all
TopMetal1 straps, clock skew 0.17 ns, mean clock arrival 1.981 ns (clk) and
1.980 ns (aclk) at the slow corner, clock slew 53 ps, 0 router violations and
0 DRC markers.

The project's own checks in ``make signoff`` all passed::

   Longest 4.269 ns (front flat_correction multiply_1), shortest 2.309 ns (back pixel_input input)
   Spread 1.961 ns, within 2.000 ns
   Flip-flop fanout, build/rfe/eco/rfe.odb: 8705 flip-flops, 9083 outputs, limit 24 loads
      23  u_line_delay.write_select[0]$_DFF_PP0_/Q
   Floorplan check: passed (utilization of the synthesized cells 0.529, core 2109.12 x 1409.94 um)
   SCAN SHIFT PASS
   FOUR-STATE PASS

Open after this run
-------------------

* ``bench``: ``endlag`` and ``silhouette`` miss their one-LSB and no-move
  bounds on the line loop (see the verification plan).
* ``gatesim``: the same two runs, on the synthesized and the final netlist.
  Every other run passes on both netlists from all four start states.
* ``coverage`` and ``mutants``: not judged, because they need every run to
  pass.
* The stage spread after routing is 1.961 ns against 2 ns, with little margin.
