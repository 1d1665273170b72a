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
======================================================= ==========================================================

Every script reads ``N_TAPS`` from ``rtl/bmt_pkg.sv`` (``--package`` selects
another file), so after a change of ``N_TAPS`` you must run the generator again
and commit the new cases. The generator is deterministic, and two runs with the
same Python give identical files. It exits non-zero when a burst does not
trigger exactly once at its sync word's last sample, when any other sample
triggers, when a case depends on the cycle at which a configuration is taken,
or when the workload has no failing burst or too few passing ones.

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

The ranges are narrower than a real channel because the frequency pass limits
the EVM. Its lag-1 sum depends, to first order, only on the errors of the
first and last preamble symbols, so the error of Δ is about √2·σ/(P-1) rad a
symbol for a relative noise or ISI amplitude σ. A phase error then grows
across the 450 payload symbols. Over 40 bursts per entry at 34 to 35 dB with
side taps up to 0.015, the median error of Δ was 3 units (2.9e-4 rad a symbol)
and the median 64QAM EVM 7% to 8% at P = 60. With side taps up to 0.1 and
25 to 35 dB, the median error of Δ was 12 units at P = 60 and 21 units at
P = 32, and the median QPSK EVM was above 30%. The EVM limits are 17.5%
(QPSK), 12.5% (16QAM) and 10% (64QAM).
