Second whole sign-off run
=========================

``make signoff`` on commit 603bad5, with the scan outputs gated by
``test_mode``, the unread AXI address bits listed and the kit's extra DRC
rules left out. The whole run took 19 minutes. The verdict::

   SIGNOFF FAIL rfe (not signed off): 24 passed; failed: coverage, mutants,
   gatesim, electrical; open: bench

drc, lvs, rtl, equiv, crossings, slack, power, ir and the other layout
checks passed. The figures it wrote to ``runs/signoff.csv``::

   setup_slack_ns 0.781   hold_slack_ns 0.066   power_mw 47.2
   cell_area_um2 858,413  core_area_um2 2,960,360  synth_cells 33,602

What failed
-----------

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between:
           scan_out[0], scan_out[1], ...
   FAIL  gatesim      16 of 20 items passed
           fail synth/test=residual,seed=4, synth/test=silhouette,seed=10,
           final/test=residual,seed=4, final/test=silhouette,seed=10

* The port repair skips an output that the functional case analysis holds
  constant, and the new ``test_mode`` gate makes each ``scan_out`` such an
  output. The scan stitch now puts a ``sg13g2_buf_2`` between the gate and
  the port.
* The gate-level runs now pass on both netlists except the two runs that
  also fail on the RTL, so the final netlist behaves as the RTL in every run
  that passes there.
* coverage and mutants still wait for every run to pass.

After this run the integrators were changed to load in the middle of the
LSB (see the verification plan), which moved the open run from
``residual`` to ``endlag``.

The own checks that follow the sign-off run in ``make signoff`` were stopped
in this run, so they have no result from it.
