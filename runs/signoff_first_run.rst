First whole sign-off run
========================

``make signoff`` was run on the layout of commit e960f84 (RTL of b62809b,
LAGS = 5), after ``make final`` had rebuilt every stage. The run was stopped
in the kit's extra DRC rules, after 25 minutes, once the failures below had
been read, so drc, goals, faults and record have no result from it.

What passed
-----------

lock, design, size, placement, grid, antenna, macros, parasitics,
electrical, corners, slack, equiv, crossings, exceptions, constrained,
clocks, sdc, routing, rtl and lvs passed. From the report::

   PASS  slack        42 of 42 items passed, 185 s
   PASS  crossings    6 of 6 items passed, 202 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  rtl          7 of 7 items passed, 934 s
   PASS  lvs          10 of 10 items passed, 1039 s

What failed
-----------

::

   FAIL  structure    5 of 6 items passed, 53 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
           s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  gatesim      8 of 20 items passed, 380 s
           fail final/test=workload,seed=1: ... scan_out 0x41 in functional mode (cycle 48)
   ERROR power        the workload test=workload,seed=1 fails on the final netlist: ... scan_out 0x01
   ERROR ir           (the same)
   ERROR coverage     run test=residual,seed=4 of rfe_tb does not pass
   ERROR mutants      with no mutant on, run test=residual,seed=4 of rfe_tb does not pass

* The address bits 1 and 0 are unread by design: the interface ignores
  them. They are now listed under ``[[allow]]`` with that reason.
* On the final netlist each ``scan_out`` port was driven straight from the
  last flip-flop of its chain, so it toggled in functional mode, where the
  interface says it is low. Every run failed on the final netlist from all
  four start states for that reason alone, and with it the workload that
  gives power and IR drop. The scan stitch now ends each chain in an AND gate
  with ``test_mode``. The gate-level runs on the synthesized netlist failed
  only in ``residual`` and ``silhouette``, as on the RTL.
* coverage and mutants need every run of the bench to pass, and two runs are
  open (see the verification plan), so neither can be judged yet.

The netlist reader had also refused the first try of this run: a tie cell
and its net shared the name ``fence_tie_0``. The tie nets and the nets of
inserted buffers now carry names of their own.

The next run leaves out the kit's extra DRC rules, which ran on one core
each for over 20 minutes; a release of a block over 10,000 cells leaves them
out too.
