Estimate schedule at every LAGS
===============================

The peak servo's overlap scan has 2h + 3 steps, and every compare after the
first is a two-cycle adder step, so each pair of lags beyond five makes each
overlap estimate 4 cycles longer. With the estimates started at line cycle
2,130 at every ``LAGS``, the three took 107, 115 and 123 cycles at ``LAGS`` 5,
7 and 9 against the 120 cycles to the commit point. At 9 the commit copied
the silhouette result register before the estimate of its window had ended:
the previous window's result, or after power-up a register with no reset.

The line timer now starts the estimates at line cycle 2,130 - 8(h - 2)
(2,130, 2,122 and 2,114), so the overlap estimates end sooner by what they
take longer, and the silhouette estimate keeps its start and end at every
``LAGS``. The overlap sums are complete by about line cycle 1,110, and the
silhouette estimate starts no sooner than at ``LAGS`` 5. The top refuses a
``LAGS`` other than 5, 7 and 9 at elaboration.

Runs
----

lags-commit-before ran ``lags_commit``, ``converge`` and ``silhouette`` with
the schedule check (verification plan, Estimate schedule check) on the RTL of
commit ba8676b. At ``LAGS`` 9 all three failed: the schedule was 2,130,
2,173 and 2,216 for the start and the two overlap estimates, and the
silhouette estimate ended at 2,253, after the commit at 2,250. The first
``LINE_ESTIMATE`` read unknown (``0x80000xxx``) against ``0x80000040``,
and later windows whose line estimate is a fit read the window before's.
``converge`` and ``silhouette`` took the unknown estimate into the line
integrator. At ``LAGS`` 7 (silhouette estimate done at 2,245) and 5 all
passed.

lags-commit-1 (``make lags-commit`` on the mended RTL) passed all nine runs in
12 s. The windows with three fits gave:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - ``LAGS``
     - start
     - front done
     - back done
     - silhouette done
     - commit
   * - 5
     - 2,130
     - 2,165
     - 2,200
     - 2,237
     - 2,250
   * - 7
     - 2,122
     - 2,161
     - 2,200
     - 2,237
     - 2,250
   * - 9
     - 2,114
     - 2,157
     - 2,200
     - 2,237
     - 2,250

lags-commit-fault-1 (``make lags-commit-fault``) ran ``lags_commit`` at
``LAGS`` 9 on a copy of the mended RTL with the start put back to 2,130 and
failed on the first window's ``LINE_ESTIMATE`` and on the schedule check, as
it should.

equiv-lags-1: the mended RTL at ``LAGS`` 5 synthesizes to the same netlist
as release 3.0's RTL, byte for byte (SHA-256 ``2b56b321...``, ``make synth``
with 4 threads on both), and ``make equiv`` proves the mended RTL equivalent
to it. The layout of release 3.0 therefore stands for the mended RTL, and no
layout run was made for the mend.
