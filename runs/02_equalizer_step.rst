Run 2: equalizer step size and rounding
=======================================

The reference model was run on the generated channels (25 dB SNR, input rms
24, pilot at 10% of the power) with the NLMS update as first specified, in
which the step ``(e * conj(x)) >>> ns`` is truncated. The runs compared the
sign errors of the soft symbols with those of the rake on the same samples.

.. list-table::
   :header-rows: 1

   * - update
     - single path
     - four paths
   * - rake
     - 0%
     - 8 to 10%
   * - truncated step, mu = 4
     - 10 to 11%
     - 17 to 18%
   * - truncated step, mu = 10
     - slot error grows from 1,340 to 17,442 in four slots, 38% sign errors
     -
   * - rounded step, mu = 8
     - 0%
     - 4 to 5%

Truncation biases every tap part by half a bit per step. At small mu the step
is noisy, and at large mu the bias dominates and the taps drift, so no mu gave
the equalizer better symbols than the rake. The specification now rounds the
step to nearest, and the reset values became mu = 8, rake_shift = 4 and
eq_shift = 3, which give soft symbols with an rms of about 46 and under 1%
saturated. The case files were generated again with the rounded step, and the
RTL follows it (commit 9a0c2e8 and later).

Not settled by this run: the slot error settles near a level set by the
pilot's share of the power, so the convergence thresholds must be chosen for
the cell; the reset values never stop the update.
