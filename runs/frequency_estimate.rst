Frequency estimate figure
=========================

The frequency pass took the angle of the lag-1 sum of the preamble, whose
error depends only on the first and last preamble symbols. It set the EVM of
the generated bursts rather than their noise. The pass now unwraps a fine lag
sum at D = floor(2P/3) with the lag-1 sum. This run measures both rules
against the least-squares slope of the unwrapped phase of z_k on k, computed
in floating point from the same fixed-point z_k.

The script draws 200 bursts of entry 5 of the generator's reference (P = 60,
D = 40, L = 24, 64QAM) with the generator's 64QAM channel at 30 dB SNR, with
offsets uniform in ±1/48 cycle a symbol. Each burst goes through the model's
phase, training, apply and finish passes once with each estimate. The lag-1
and two-lag errors are those of the 16-bit Δ. The slope's error is that of
the unrounded slope, and its EVM uses the slope rounded to the angle unit.
It ran on commit 26722ce with seed 60::

    python3 model/estimate_figure.py

It printed:

=================== ================= ============== ======= ========== ========= ===============
estimate            RMS error (units) (rad a symbol) RMS EVM median EVM worst EVM verdicts passed
=================== ================= ============== ======= ========== ========= ===============
lag-1 (old rule)    6.11              5.86e-04       9.79%   10.02%     15.25%    100 of 200
two-lag (new)       2.02              1.94e-04       6.13%   5.00%      12.10%    188 of 200
least-squares slope 2.01              1.93e-04       6.14%   4.97%      12.21%    188 of 200
=================== ================= ============== ======= ========== ========= ===============

::

    two-lag RMS error / least-squares RMS error = 1.004 (limit 1.3)
    estimate_figure: PASS

The new estimate is within 0.4% of the slope, against the limit of 1.3
times, and the old rule's error is 3.0 times the slope's. The RMS EVM over the
bursts falls from 9.79% to 6.13%, and 188 bursts pass the 10% limit against
100. A second run gave identical output.

The check was run once on a bad input. With ``--new-as-lag1`` the lag-1
estimate stands in for the new one, the ratio reads 3.033, the script prints
``estimate_figure: FAIL`` and exits with status 1.

Only P = 60 at 30 dB SNR was measured here. Shorter preambles and weaker
bursts were not part of this run.
