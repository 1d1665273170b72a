Reference model
===============

The reference model (``model/bmt_model.py``) computes, bit for bit, what `bmt`
sends at its east ports for a given sample stream: the strobe of every burst
with its ``acq_index`` and ``acq_desc``, every verdict record, and the 512
equalized symbols that each processed burst writes to a symbol store. It is
plain Python 3 with integer arithmetic only, so every shift, saturation and
CORDIC step is exact. The generator (``model/gen_cases.py``) builds the sample
streams and writes the expected files that the testbench reads, and the
self-check (``model/selfcheck.py``) tests the model itself.

Running
-------

All commands run from the top of the checkout and need nothing beyond
Python 3.

======================================================= ==========================================================
command                                                 result
======================================================= ==========================================================
``python3 model/gen_cases.py``                          rewrites every case in ``tests/cases`` (a few seconds)
``python3 model/gen_cases.py --only reconfig``          rewrites one case
``python3 model/selfcheck.py``                          known-answer tests, then every case against the model
``python3 model/selfcheck.py --case DIR``               one case folder against the model only
``python3 model/bmt_model.py DIR [DIR ...]``             prints each record of a case and compares its files
``python3 model/estimate_figure.py``                    frequency error and EVM of three estimates (5 seconds)
``python3 model/rounding_figure.py``                    frequency error and EVM with z_k floored and rounded (15 seconds)
======================================================= ==========================================================

Every script reads ``N_TAPS`` from ``rtl/bmt_pkg.sv`` (``--package`` selects
another file), so after a change of ``N_TAPS`` you must run the generator again
and commit the new cases. The generator is deterministic, and two runs with the
same Python give identical files. It exits non-zero when a burst does not
trigger exactly once at its sync word's last sample, when any other sample
triggers, when a case depends on the cycle at which a configuration is taken,
or when the workload has no failing burst or too few passing ones. For the
newer cases it also fails when Δ of a frequency_offset burst is more than 8
angle units from the true offset, when the weak burst of that case needs a
normalizing shift or saturates the gain, when Δ of a short_preamble burst
differs by more than 4 units from a floating-point estimate that follows the
rule of its P, or when the long_run bursts do not alternate between the banks
with 16-sample guards. Each of these cases prints what it checks as it runs.

``tests/cases/selfcheck_bad`` is a copy of the short case with two expected
values changed. ``python3 model/selfcheck.py --case tests/cases/selfcheck_bad``
must exit with status 1. A make target should invert that status, so the
negative run fails when the comparison stops finding errors.

What the model covers
---------------------

The smp side is modelled one accepted sample at a time: the reduced delay
line, the correlation, both interleaved energy sums with their clear and
subtraction rule, the threshold compare, the local peak test, qualification
with refill and the burst window, the capture banks with their write
addresses, ring writing, bank switch and stall, the capture condition, the
strobe fields, lost peaks and the sequence count. The est side is modelled
per burst: the frequency pass, the phase pass with both CORDICs, the gain c0,
the rotated symbols, LMS training, the apply pass with the slicer, the finish
pass and the record. Configuration changes are taken at the line given in
``configs.hex``, but never while a burst window is open.

The model has no clock. It does not model resets, ``rec_tready`` low, the
record FIFO, freeze bits, host accesses to the reference or symbol SRAMs, or
``acq_arm`` and ``acq_holdoff``, which it holds at 1 and 0. It assumes that
est releases each bank 64 samples after the bank's last sample (any figure
below 1,040 samples gives the same results), and that the descriptor handshake
is free again 8 samples after a strobe. Runs that depend on any of these must
derive their own expectations.

Interpretations
---------------

The model takes the following readings where the specification leaves a
choice.

============================== ================================================================
topic                          reading used by the model
============================== ================================================================
refill                         A peak at t qualifies when at least 2·N_TAPS+2 samples have been
                               accepted since the apply, counting sample t+1.
overrun strobe                 ``acq_index`` is 0, and so is field [52:42] of the overrun
                               record. The strobe opens a burst window like any other.
correlation width              C is computed without wrapping. One term reaches +4,096 when
                               both reduced components are -2,048, so a sum needs
                               14 + floor(log2(N_TAPS)) bits.
zero vector                    The vectoring CORDIC applies its iteration rule to (0, 0) and
                               returns the angle 18,182 with magnitude 0.
trigger sample                 The strobe follows the detected peak. The generator places every
                               peak on the sync word's last sample and checks that it stays
                               there.
============================== ================================================================

Frequency estimate
------------------

``frequency_estimate`` follows the specification's frequency pass step by
step. It forms the lag sums at lags 1 and D = floor(2P/3), checks that they
fit 40 and 39 bits, takes both angles from the vectoring CORDIC and reads them as signed 16-bit
values, and computes the turn index and the unwrapped angle without any
wrapping. It asserts that D·c and the unwrapped angle fit 22 bits and that
the turn index lies within ±20, so a case that breaks these widths stops the
generator. The division by D rounds halves away from zero. P = 1 gives Δ = 0
and P = 2 the lag-1 angle, without a fine sum. Each burst's details carry the
normalizing shifts of the coarse sum, the fine sum and the residual sum, the
residual sum itself and the turn index, which the generator prints. ``estimate`` accepts another
estimator in place of this one, which the figure script uses to run the same
pass chain with other estimates.

You can measure the estimate with ``model/estimate_figure.py``. It draws 200
bursts of entry 5 (P = 60) at 30 dB SNR with offsets uniform in ±1/48 cycle a
symbol, and runs the pass chain with the lag-1 estimate, the two-lag estimate
and the least-squares slope of the unwrapped phase of z_k. It prints the RMS
error of each against the true offset and the EVM that each gives, and it
fails when the two-lag error exceeds 1.3 times the slope's. The option
``--new-as-lag1`` puts the lag-1 estimate in place of the new one and must
make it fail. The figures and the command are in the run record Frequency
estimate figure. ``--entry`` and ``--snr`` select another preamble or noise
level.

``estimate`` and ``run_case`` take the rounding of z_k as an option,
``"floor"`` or ``"nearest"`` (halves up), and ``DEROTATION_ROUNDING`` sets
the default, which is the floor of release 1.1. ``model/rounding_figure.py``
runs 200 bursts of entry 5 at an on-time RMS of 320 and 200 at the reference
level with both roundings, against the least-squares slope of the unquantized
z_k, and tries each other floor of the frequency and phase passes at the weak
level. It fails when the rounded estimate's error at RMS 320 exceeds 1.3 times
the slope's, when the reference level gets worse by more than two standard
errors, or when the weak burst of frequency_offset fails its verdict.
``--new-rounding floor`` must make it fail. Its figures are in the run record
Rounding of z_k for weak bursts.

Cases for the estimate
----------------------

Four cases cover the estimate and its deadline. frequency_offset sends
bursts of entry 5 at ±1/60, ±1/49 and ±1/48 cycle a symbol, where the turn
index is ±1, and a weak burst at an on-time RMS of 320. That level is just
above about 313, below which the gain c0 stays at 131,071, and it leaves
every normalizing shift of the frequency and phase passes at 0. The case
uses a threshold of 0.35·2L, because a clean L = 24 peak falls to a
normalized 0.57 at 1/60 and 0.40 at 1/48. short_preamble has its own
reference with entries of P = 1, 2 and 3, each all sync word, in a stream that
is silent outside the bursts, since a sync word that short can't tell noise
from a burst. long_run holds 100 back-to-back bursts with 16-sample guards
for the check that neither latency grows from burst to burst.
strong_quadrature sends P = 60 bursts at an on-time RMS of 26,000 near ±90
degrees, so that the residual sum is wider than 20 bits in Q while I fits,
and the generator checks that condition on every burst. The document Test
cases gives the contents of each folder.

Test signals
------------

A burst has 512 symbols. The on-time sample of symbol k is sample 2k and the
sample between two symbols is their mean. The preamble is QPSK at ±5,793 on
each axis, and the payload is QPSK, 16QAM or 64QAM at the reference scale
(RMS 8,192). Each entry's sync word is the best of 300 random QPSK words by
the largest aperiodic autocorrelation sidelobe, and the rest of its preamble is
the best of 300 random tails by the same measure and by the lag-1 and lag-2
sums of the whole preamble. Every threshold is 0.75·2L in the register's
format (384·L).

The channel applies a three-tap, symbol-spaced ISI filter, a complex gain
that sets the on-time RMS between 3,000 and 12,000, a carrier phase, a
frequency offset of up to ±0.02 rad a symbol, and white Gaussian noise. Guard
samples carry noise only. The random draws use ``random.Random`` with a fixed
seed for every case.

============= ============= =================
payload       SNR (dB)      largest side tap
============= ============= =================
QPSK          28 to 35      0.03
16QAM         32 to 35      0.02
64QAM         34 to 35      0.015
============= ============= =================

The ranges were set while the frequency pass used the lag-1 sum alone, whose
error set the EVM, and they were kept so that the existing cases stay as they
are. Any error of Δ grows into a phase error across the 450 payload symbols,
so a preamble-only estimate still limits the EVM. At P = 60 and 30 dB the
two-lag estimate's RMS error is about 2 units (1.9e-4 rad a symbol), the
same as the least-squares slope, and the RMS EVM of 64QAM bursts is about 6%.
The EVM limits are 17.5% (QPSK), 12.5% (16QAM) and 10% (64QAM).

The estimate is weaker in two places. A short preamble leaves a larger error
however it is formed. In short_preamble a P = 2 burst has Δ 287 units from its
offset, and three of the four bursts with P = 2 or 3 fail. At the weakest
level the derotated z_k are about 80 units, and the floor of the ``>>> 15``
leaves a constant -0.5 a component in them, which the fine sum picks up. The
weak burst of frequency_offset has Δ 4.9 units from its offset and fails at
11.4% EVM. Rounding z_k to nearest brings the error at that level from 1.40
to 1.01 times the slope's, and that burst then passes at 3.34% (run record
Rounding of z_k for weak bursts).
