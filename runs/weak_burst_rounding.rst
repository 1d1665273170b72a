Rounding of z_k for weak bursts
===============================

The frequency pass forms ``z_k = sat((y_k·conj(p_k)) >>> 15, 18)``, and the
shift floors each component, which leaves a mean of -0.5 unit in it. At the
weakest level that the specification admits (on-time RMS about 320) z_k is
about 80 units. The constant enters the fine lag sum A(D) through its cross
terms with z_k and z_(k-D), which turn with the carrier phase, so it spreads Δ
from burst to burst rather than moving its mean. The weak burst of the
frequency_offset case has Δ 4.9 units from its offset and fails at 11.41%
EVM.

The candidate rounds to nearest with halves up,
``sat((yI·pI + yQ·pQ + 16384) >>> 15, 18)`` and likewise for zQ. It is the
model's option ``rounding="nearest"``, and the default stays the floor.

Run
---

``model/rounding_figure.py`` draws 200 bursts of entry 5 (P = 60, D = 40,
64QAM) at each of two levels with the generator's 64QAM channel at 30 dB SNR
and offsets uniform in ±1/48 cycle a symbol. The weak level has an on-time
RMS of 320. The reference level draws the RMS from 3,000 to 12,000, as the
run Frequency estimate figure does, with the same bursts. Every burst goes
through the model's whole pass chain once for each rounding. The reference
is the least-squares slope of the unwrapped phase of the unquantized z_k,
computed in floating point from the same samples.

At the weak level the script also tries each other floor of the frequency and
phase passes, rounded to nearest on top of the new rounding: the normalizing
and step shifts of the vectoring CORDIC (angles of A(1), A(D) and B), the step
shifts of the rotation CORDIC in the phase pass, and the two floors of the
gain c0. One more chain rounds all three and keeps z_k floored.

It ran on commit 942d10d with seed 60, and a second run printed the same::

    python3 model/rounding_figure.py

Weak level (RMS 320):

========================== ========= ======= ====== ======= ========== ========= ===============
z_k rounding               RMS error / slope mean   RMS EVM median EVM worst EVM verdicts passed
========================== ========= ======= ====== ======= ========== ========= ===============
floor (release 1.1)        2.84      1.400   -0.02  7.33%   6.29%      12.61%    167 of 200
floor, others rounded      2.84      1.402   -0.02  7.33%   6.26%      12.59%    166 of 200
new                        2.05      1.011   +0.17  6.20%   4.93%      12.18%    186 of 200
new, vectoring rounded     2.05      1.011   +0.17  6.20%   4.94%      12.17%    185 of 200
new, rotation rounded      2.05      1.011   +0.17  6.21%   4.93%      12.22%    185 of 200
new, gain rounded          2.05      1.011   +0.17  6.20%   4.93%      12.18%    186 of 200
least-squares slope        2.03      1.000   +0.13
========================== ========= ======= ====== ======= ========== ========= ===============

Reference level (RMS 3,000 to 12,000):

========================== ========= ======= ====== ======= ========== ========= ===============
z_k rounding               RMS error / slope mean   RMS EVM median EVM worst EVM verdicts passed
========================== ========= ======= ====== ======= ========== ========= ===============
floor (release 1.1)        2.02      1.000   +0.21  6.13%   4.99%      12.10%    188 of 200
new                        2.04      1.009   +0.21  6.14%   5.05%      12.21%    188 of 200
least-squares slope        2.02      1.000   +0.13
========================== ========= ======= ====== ======= ========== ========= ===============

The new chain rounds z_k to nearest, and errors are in angle units (65,536 a
turn). The script closes with::

    weak level: new RMS error / slope RMS error = 1.011 (limit 1.3)
    reference level: RMS error 2.023 floored, 2.042 new; mean square error rises by +0.074 +- 0.116 (limit 2 standard errors)
    frequency_offset weak burst, floor  : delta  -551 ( -546.1), error  -4.9, EVM  11.41% fail
    frequency_offset weak burst, nearest: delta  -547 ( -546.1), error  -0.9, EVM   3.34% pass
    rounding_figure: PASS

Result
------

Rounding z_k alone removes the effect. At RMS 320 the error falls from 1.400
to 1.011 times the slope's, and 186 bursts pass against 167. The weak burst of
frequency_offset passes at 3.34%. At the reference level the change moves Δ
by one unit in a few bursts, either way, and the RMS error reads 2.04 against
2.02. The script counts the reference level as no worse when the mean of
e_new² - e_old² over the same bursts is within two standard errors, and it is
(+0.074 against a standard error of 0.116).

No second floor is needed. At RMS 320 every normalizing shift is 0, and
rounding the CORDICs or the gain moves the RMS error by less than 0.01 and the
verdicts by one burst. Rounding all three with z_k floored leaves the error at
2.84. The ECO therefore changes the two derotation shifts and nothing else.
Halves are rare (one value of the low 15 bits in 32,768), so rounding them up
leaves no mean that matters.

The check was run once on a bad input. With ``--new-rounding floor`` the
ratio reads 1.400, the weak burst fails, and the script prints
``FAIL weak level ratio``, ``FAIL frequency_offset weak burst`` and
``rounding_figure: FAIL`` and exits with status 1. The reference-level test
was not seen to fail on a bad input. Only P = 60 at 30 dB SNR was measured.
