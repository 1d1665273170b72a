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

Patched copy
------------

The ECO's source changes are the patches in ``eco/`` (document ECO of release
1.2). ``make eco-source`` copies ``rtl/``, ``model/``, ``tests/`` and ``tb/``
to ``build/eco/src`` and applies them. The copy's cases were regenerated by
``make eco-cases``, and a second run rewrote the same two patches. Of the
70,144 symbol words, 60,832 change, by 2 LSB at the median and by 7 or less
in nine of ten, and the records change as follows.

================= ======= =============== ============= ==============================
case              records records changed Δ changed     verdicts passed, 1.1 and 1.2
================= ======= =============== ============= ==============================
frequency_offset  7       2               2             6 and 7
full_length       4       1               0             4 and 4
long_run          100     32              1             87 and 87
reconfig          5       3               2             4 and 4
short             3       2               1             3 and 3
short_preamble    5       4               4             2 and 2
strong_quadrature 3       1               0             3 and 3
workload          10      4               0             9 and 8
================= ======= =============== ============= ==============================

Two verdicts change. The weak burst of frequency_offset now passes, and
burst 7 of the workload, which passed at 9.998%, fails at 10.022% against
its limit of 10% (EVM 819 to 821). A change of Δ by one unit moves a burst's
EVM by up to about 2.4 points either way (burst 4 of frequency_offset: Δ 1,367
to 1,368 for an offset of 1,365.3, EVM 5.46% to 7.86%). The P = 3 burst of
short_preamble that passes goes from 7.28% to 15.16%, against 17.5%.

The ECO's runs were made on commit 54efe84, and the frozen bench on the
unpatched tree of commit e6d3b26, whose design files equal release 1.1's:

================================================================================ ========== ===============================
command                                                                          time       result
================================================================================ ========== ===============================
``make eco-source``                                                              0.1 s      five patches applied
``make eco-model-check``                                                         19 s       self-check passes, bad case fails
``signoff run signoff/bmt_eco.toml --only bench --out build/signoff_eco_bench``  334 s      PASS, 18 of 18 items
``signoff run signoff/bmt_eco.toml --only lock,design --out ...``                2 s        PASS, 1 and 14 items
``signoff run signoff/bmt.toml --only bench --out build/signoff_bench``          324 s      PASS, 18 of 18 items
================================================================================ ========== ===============================

The bench on the copy gives the figures of the frozen bench: 10 bursts, 10
verdicts on time, a verdict latency of 253 est_clk cycles at most and a
trigger latency of 9 smp_clk cycles. The machine ran other layout jobs at
the same time (load average about 13 on 15 cores), so the times are upper
figures, and an earlier bench run of the same copy took 296 s. The three ECO
steps take about 5 to 6 minutes together, most of it in the bench.

The ECO bench was seen to fail once. On a copy without patch 01 (the frozen
RTL against the cases of release 1.2) all 12 runs failed. The workload run,
for example, reported ``record 34304201f0000059, model results
34304201ef000059``.

As an estimate of the ECO's size, synthesis of ``bmt_estimator`` alone for
area, with no timing, gave 9,920 cells against 9,825 (area 130,359 against
129,278 µm², 726 registers in both). The ECO's netlist and layout, its
equivalence and the coverage, mutants and gate simulation checks of the copy
were not run.
