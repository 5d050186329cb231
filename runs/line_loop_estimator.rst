Line-loop estimator
===================

Two bench runs of the line loop failed on commit 35b00d0, with the RTL equal
to the reference model in every compared value::

   fail run/test=silhouette,seed=10: line delay moved to 129 with the delay correct
   fail run/test=endlag,seed=3: line: delay 178 not within one LSB of 176

Diagnosis
---------

The silhouette correlation then paired the front difference of line t-2 with
the back difference of line t-2-k. With the sides aligned, S[+1] - S[-1]
reduces to the products of the first and last lines of the window, which do
not cancel when a product enters or leaves the view there. In the
``silhouette`` scene (sides alike, 2.0 lines, three growing products) the
first window read S[-1] = 4,653 and S[+1] = 4,764, an estimate of +1/64 line,
and the gain shift of 0 applied it in full.

The ``endlag`` log showed the estimate's noise and its low gain. From 192
(16 LSB high) the estimate was -8, from 184 it was -7, and from 177, one LSB
high, it read +4. In a window of the dense scene at the correct delay the
normalized sums were 0.68, 0.85, 1.00, 0.85, 0.68, falling almost linearly
from the peak. One-line differences of the counts change in steps, because a
product's count jumps when it enters a bin, so the correlation has a cusp. A
parabola fitted to a cusp returns well under the offset, and the noise of
each window then weighs more. With the pairing below alone and one-line
differences, the bench's ``endlag`` went 192, 182, 180, 180, 179 and still
failed.

Fix
---

Lag k now pairs front line t - f(k) with back line t - f(k) - k, with
f(k) = floor((2 - k) / 2). S[k] and S[-k] then add the same pairs of lines
when the sides are aligned, so a correct delay of whole lines reads exactly 0
(a fractional one does not: run records, line-loop accuracy), and the counts
are differenced over three lines, which rounds the peak. The history grows by
two rows of 16 bins, and the reach of the terms stays at stored back line t-8,
so the holdoff of eight lines is unchanged.

Probe
-----

The estimate was measured on a scratch copy of the reference model, driven
line by line with the bench's scene generator (Verilator, seeds 5, 6, 21 and
22, 64-line windows, 20 windows each, delay held). The probe is not part of
the repository. Each cell gives the mean and standard deviation of the
estimate in 1/64 line.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - scene, line lag
     - old, correct delay
     - old, 8 LSB high
     - paired, one line, correct
     - paired, one line, 8 high
     - paired, three lines, correct
     - paired, three lines, 8 high
   * - dense, 2.25
     - 0.2 / 1.3
     - -7.0 / 2.9
     - 0.0 / 1.1
     - -7.3 / 2.7
     - 0.1 / 0.7
     - -7.6 / 1.6
   * - dense, 2.5
     - 0.3 / 2.4
     - -5.4 / 2.8
     - 0.1 / 2.2
     - -5.4 / 2.8
     - 0.2 / 1.2
     - -6.5 / 1.7
   * - dense, 2.75
     - 0.1 / 1.4
     - -5.0 / 1.9
     - -0.1 / 1.2
     - -5.1 / 1.9
     - 0.0 / 0.8
     - -6.9 / 1.4
   * - sparse, 2.25
     - -0.6 / 3.3
     - -10.9 / 9.3
     - -0.4 / 2.3
     - -11.0 / 8.6
     - -0.3 / 1.2
     - -9.1 / 4.1
   * - sparse, 2.5
     - -0.3 / 5.6
     - -5.0 / 8.1
     - -0.3 / 5.0
     - -4.6 / 6.7
     - -0.1 / 1.9
     - -6.6 / 3.8
   * - sparse, 2.75
     - 0.7 / 3.1
     - -4.4 / 4.3
     - 0.7 / 2.3
     - -4.3 / 3.9
     - 0.4 / 1.6
     - -7.0 / 4.0

Dense scenes draw a product every line on average, sparse ones every five
lines. An estimate of -8 in the "8 high" columns would remove the whole
offset. At whole-line lags with both sides alike the paired forms read exactly
0 in every window, and the old form read 0 or +1.

Result
------

On the next commit the sign-off bench check passes all eleven runs.
``silhouette`` keeps 128, and ``endlag`` goes 192, 177, 177, 177, 177
(estimates -15, 0, 0, -1). The per-window noise of the line estimate stays at
about 1 to 2 LSB on these scenes, so a one-LSB bound after two fine windows is
not met by every scene: under the project's own simulator, whose
``$urandom`` draws another scene for seed 3, ``endlag`` ends at 179 against
176, while seeds 10, 21 and 22 pass, as do ``silhouette``, ``converge`` and
``residual`` at seeds 3, 10, 21 and 22.
