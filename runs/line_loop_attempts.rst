Line-loop estimator attempts
============================

The line loop (silhouette correlation, fit, servo integrator) missed its
one-LSB bound on some scenes, and the scenes themselves depended on the
simulator, because they were drawn with ``$urandom``. The scene generator now
draws from a 32-bit xorshift generator of its own, seeded from ``+seed``, and
prints a checksum of the drawn values and of the raw pixels of belt line 0.
Seed 3 gives the checksum ``ea770cf2`` under both Verilator and the project's
simulator, and a probe that renders every seventh line of 400 gave equal
checksums for seeds 3, 20 and 27 under both. ``endlag`` with seed 3 now ends
at 177 against 176 under both simulators, with the same estimates (-15, 0, 0,
-1 after the end-lag window).

On these scenes the sign-off bench (``signoff run --only lock,design,bench``
on the testbench of commit a957d8f with the new generator) passes all eleven
runs. ``make line-loop-seeds`` runs ``endlag``, ``converge``, ``silhouette``
and ``residual`` under the simulator with the seeds 101 to 124, which no
sign-off run uses, two runs at a time, in about 150 s. It gave the following,
and a Verilator build of the same bench gave the same passes and misses::

   endlag: 21 of 24 seeds pass
   converge: 24 of 24 seeds pass
   silhouette: 24 of 24 seeds pass
   residual: 24 of 24 seeds pass

The three misses (seeds 112, 117 and 121) end at 178 against 176, so the
check fails and is kept as a listed miss of the line loop.
``make line-loop-seeds-fault`` moves the back lead 4/64 line off every run's
target (``+lag_error=4``), and all eight runs of seeds 101 and 102 then miss,
as they should.

Cause
-----

The sums, the fit and the servo were printed from a scratch copy of the
reference model, driven line by line with the bench's scene generator (not
part of the repository). With the delay held, 40 scenes (seeds 101 to 140)
and eight 64-line windows each, the mean normalized sums at the correct delay
are 0.794, 0.935, 1.000, 0.935 and 0.794 for the lag of 1.875 lines. The sums
fall 0.065 at one lag and 0.206 at two, a ratio of 3.2, between a triangle (2)
and a parabola (4). The differences over three lines have rounded the peak,
so the parabola is close to the right model inside the fit's range of one
lag. Without the quotient's truncation the parabolic fit returns 1.03 of an
offset of 1 LSB, 0.95 of 2 LSB, 0.90 of 4 LSB and 0.86 of 8 LSB.

The truncation of q towards zero makes a dead zone of one LSB. At 1 LSB off
the estimate reads 0 or more in 53% of the windows, and the response falls to 0.58 at
1 LSB and 0.70 at 2 LSB. In the ``endlag`` misses the coarse windows leave
the delay at 178 or 179, the following estimates read -1 or -2, and two fine
windows at gain shift 2 move the integrator by only a quarter of the estimate
each.

The estimate also varies from window to window. At the correct delay the
unrounded fit has a standard deviation of 0.70 LSB at the lag of 1.875 lines
and 1.11 LSB at 2.75 lines. An estimate of 2 on a correct delay is this
noise, which the truncation hides in most windows (1% and 6% of the windows
read 2 or more in magnitude).

Attempts
--------

Three changes of the fit were tried on the model, each on the same 40 scenes
and with every run's bound unchanged: the parabola's quotient rounded to
nearest, the equiangular fit (q = floor(\|N\| U / (2 (C[k*] - min(C[k*-1],
C[k*+1]))))) with truncation, and the equiangular fit rounded. The overlap
loops kept the specification's fit. The pass counts are from the model probe
with the bench's protocol of each run, seeds 101 to 140. After every window the
probe's live delays equal those of the Verilator bench for ``endlag``,
``converge`` and ``residual`` at the seeds 101 to 124, and for ``endlag`` at
seed 3.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - fit
     - ``endlag``
     - ``converge``
     - ``silhouette``
     - ``residual``
     - all
   * - parabola, truncated (specification)
     - 37 of 40
     - 40 of 40
     - 40 of 40
     - 40 of 40
     - 157 of 160
   * - parabola, rounded
     - 38 of 40
     - 39 of 40
     - 40 of 40
     - 40 of 40
     - 157 of 160
   * - equiangular, truncated
     - 30 of 40
     - 37 of 40
     - 40 of 40
     - 30 of 40
     - 137 of 160
   * - equiangular, rounded
     - 28 of 40
     - 36 of 40
     - 40 of 40
     - 26 of 40
     - 130 of 160

The next table gives, from the same probe with the delay held and the servo
off (40 scenes, 320 windows a cell), the standard deviation of the estimate at
the correct delay and the response, the mean estimate divided by the offset,
at offsets of 1, 2, 4 and 8 LSB. Each cell gives the lag of 1.875 lines first
and then 2.75 lines.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - fit
     - noise (LSB)
     - 1 LSB
     - 2 LSB
     - 4 LSB
     - 8 LSB
   * - parabola, truncated
     - 0.42 / 0.79
     - 0.58 / 0.59
     - 0.70 / 0.69
     - 0.77 / 0.80
     - 0.80 / 0.86
   * - parabola, rounded
     - 0.76 / 1.14
     - 1.03 / 0.90
     - 0.96 / 0.93
     - 0.89 / 0.94
     - 0.86 / 0.92
   * - equiangular, truncated
     - 1.03 / 1.72
     - 1.52 / 1.36
     - 1.53 / 1.46
     - 1.48 / 1.54
     - 1.35 / 1.43
   * - equiangular, rounded
     - 1.37 / 2.10
     - 1.97 / 1.69
     - 1.77 / 1.72
     - 1.61 / 1.66
     - 1.42 / 1.49

Result
------

No attempt is clearly better, so the specification and the model keep the
parabolic fit with the truncated quotient. The equiangular fit assumes a
triangular peak, which the differences over three lines no longer give, so
it returns 1.4 to 2 times the offset and doubles the noise. Rounding removes
the dead zone (the response near 1 from 1 to 8 LSB) but passes the window
noise through, and its pass count equals the specification's. It trades the
``endlag`` misses at 178 for misses caused by a single noisy window (seed 139
of ``endlag`` read -5 at 178 and ended at 174).

The remaining misses come from the estimate's noise in a 64-line window
against a one-LSB bound after two fine windows. A window of 256 lines was not
measured. The bench's RTL was not run with any of the attempts, only the
model.

Misses at 178
-------------

The three ``endlag`` misses were traced window by window on the scratch
model probe, driven with the bench's protocol of ``endlag`` (run
line-loop-seeds-3, not part of the repository). Its line delay after every
window equals the bench's on all 24 seeds. Seed 112 goes 192, 180, 178, 178,
178: at 180 the unrounded fit reads -2.86 and the truncated quotient gives
-2, and at 178 the fine windows read -1.70 and -1.16, which truncate to -1
and move the integrator by a quarter LSB each at gain shift 2. Seed 121 reads
-2.60 at 180 in the same way. Seed 117 reads -13.64 at 192 (-13, so 179),
then -0.57 at 179 in a window whose fit at the correct delay is +2.18.

With the line delay held and the line servo off (24 seeds, windows 2 to 12,
264 windows a cell), the same scenes were run at whole and fractional lags.
The fraction w of a line delay blends two stored lines before the profile
counts pixels below ``THRESHOLD``. The last two columns give the final
offset of the ``endlag`` protocol, started 16 LSB high, with the
specification's truncated quotient and with the quotient rounded to nearest
in a scratch copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 15 15

   * - line lag (w)
     - fit at the correct delay, mean / sd
     - fit 2 LSB high, mean
     - estimate 2 LSB high, mean
     - misses, truncated
     - misses, rounded
   * - 2.0 (0)
     - 0.00 / 0.14
     - -1.64
     - -1.16
     - 2 (104, 112 at +2)
     - 0
   * - 2.25 (16)
     - -0.18 / 1.17
     - -2.20
     - -1.73
     - 3
     - 3
   * - 2.5 (32)
     - -0.06 / 1.63
     - -1.81
     - -1.39
     - 4
     - 4
   * - 2.75 (48)
     - +0.13 / 1.11
     - -1.80
     - -1.33
     - 3 (112, 117, 121 at +2)
     - 1 (116 at +2)

On this scene (products 20 to 60 lines long with 24-pixel edge ramps) the
blend of a fractional delay adds window noise, 1.1 to 1.6 LSB against 0.14
at whole lines, and moves the mean fit at the correct delay by at most 0.18
LSB. On the three missed seeds the mean fit at 176 over the bench's windows
is +0.32, +0.94 and +0.29. The misses at 178 come from the truncated
quotient: rounded, it ends all three within one LSB, and at the whole-line
lag, which has no blend, the truncated quotient alone leaves seeds 104 and
112 at +2. The blend's noise caused the window of seed 117 above and, with
the quotient rounded, the miss of seed 116.

``make line-loop-seeds`` now reads the misses that may stand open from its
row of ``signoff/pending``, as run and seed with the delay they end at, and
fails on any other miss, on another kind of miss of a listed run and on a
listed run that passes. Run line-loop-seeds-1 gave ``endlag`` 21 of 24 with
exactly the listed seeds 112, 117 and 121 at 178, and the other three runs
24 of 24 (96 runs in 63 s). With ``converge`` on seed 105 planted 4/64 line
off (``make line-loop-seeds-unlisted-fault``, run line-loop-seeds-2) the
check fails on that one miss and does not stand open.
