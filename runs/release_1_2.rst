Release 1.2
===========

Release 1.2 is release 1.1's layout with a functional ECO: the frequency pass
rounds the derotated z_k to nearest, with halves up, where release 1.1 floors
it (run records Rounding of z_k for weak bursts and Functional ECO of the z_k
rounding). ``make signoff`` now rebuilds the frozen layout, signs it off with
the project's checks, builds the ECO on its routed database, and signs off
the ECO's layout with the sign-off command's ECO configuration
(signoff/bmt_eco.toml) and the same project checks. The sign-off command
ran three times on the ECO layout, each with its own folder: a run that
wrote the ECO's rows of runs/signoff.csv, a drc run with the kit's extra
rules, and the release run of ``make signoff``.

Record run
----------

Release 1.1's build (layout inputs of commit 966f152, final DEF sha256
c9d2558a) was copied into the working tree, and ``make eco`` on commit
ef81c77 built the ECO on it (170 cells added, 12 removed, none moved or
resized, the frozen build unchanged). ``signoff run signoff/bmt_eco.toml -j 8
--only`` (every check but drc) ``--record --out build/signoff_eco_record``
then wrote the rows named bmt_eco in runs/signoff.csv (commit 6ec2ea6). It
passed every check in 45 minutes 55 seconds, beside the drc run below::

    PASS  frozen       7 of 7 items passed, 224 s
            note: placement: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 2033 s
    PASS  rtl          7 of 7 items passed, 2745 s
    PASS  goals        16 of 16 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL bmt_eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

The rows of bmt stay those of release 1.1, since the frozen layout is the
same.

The kit's extra DRC rules
-------------------------

A release run leaves out the kit's extra DRC rules on a design of this
size, so they ran on the same ECO layout in a drc run of their own, started
beside the record run at 06:07::

    signoff run signoff/bmt_eco.toml --only drc --out build/signoff_eco_drc

It passed after 93 minutes 58 seconds (5,635 s in the check), with no marker
in any deck::

    PASS  drc          3 of 3 items passed, 5635 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``, no shape of the database is
missing from the GDS, and no cell differs. The SRAMs are the kit's black
boxes, and the density rules were not run, since the block has no fill. The
run was started with an out-of-memory score of 1000, so that the kernel
would have ended it first had the machine run short; it was not needed (the
machine used 28 GB at most while this run and the record run shared it).

Release run
-----------

A fresh clone of commit 6ec2ea6 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--release -j 6"`` at the Makefile's thread counts,
from 07:07 to 09:12 (125 minutes 12 seconds), beside the end of the drc run
and a CI rehearsal. The flow took 7 minutes from the empty folder to the
GDS, and its final DEF and synthesized netlist are byte for byte those of
release 1.1 (sha256 c9d2558a and 4481136f). Then::

    SIGNOFF PASS bmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    project checks on build/flow passed
    eco: 170 cells added, 12 removed, 0 resized, 72 pins moved, 289 nets rerouted, 0 router violations, 0 antenna nets
    the frozen build is unchanged: 6 files of build/flow checked
    PASS  frozen       7 of 7 items passed, 182 s
            note: placement: frozen.except allows 12 changes
    PASS  rtl          7 of 7 items passed, 3119 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS bmt_eco: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/eco/flow (ECO) passed
    sign-off and the project's checks passed, frozen design and ECO

This is the sign-off of release 1.2. The frozen design's figures equal those
of release 1.1 (setup +0.402 ns, hold +0.082 ns, 43.69 mW, the record 23 of
23). The ECO's:

=================================== =============== ===============
figure                              release 1.1     release 1.2
=================================== =============== ===============
setup slack, slow corner            +0.402 ns       +0.365 ns
hold slack, every corner            +0.082 ns       +0.082 ns
power on the workload               43.69 mW        43.71 mW
static drop, VDD and VSS            0.061%, 0.066%  0.061%, 0.066%
cells after synthesis               62,865          63,211
cell area                           1,047,867 µm²   1,049,258 µm²
wire length                         3,286,628 µm    3,299,983 µm
cells added, removed, moved,        n/a             170, 12, 0, 0
resized
nets routed again (sign-off)        n/a             374
weak burst's EVM field, verdict     935, fail       274, pass
mutants caught, all and control     86.7%, 85.0%    86.7%, 85.0%
line and branch coverage            99.4%, 99.1%    99.4%, 99.1%
=================================== =============== ===============

The weak burst's release 1.1 figures come from the ECO's bench on release
1.1's RTL and cases (run record Functional ECO of the z_k rounding). The
worst setup path of the ECO lies in the estimator, whose registers now also
drive the new cells; it keeps +0.365 ns, so the ECO script repaired no
timing. The mutants are those of the design's own bench on the patched
copy, the same seven survivors as on release 1.1's RTL. 482 of 21,772 RTL
compare points rest on 20,000 random cycles on both layouts.

The project's checks on the ECO's layout, with the patched copy's scripts,
bench and cases, gave the figures of release 1.1 within a picosecond or
two: est_clk insertion 1.646 ns and skew 0.205 ns, smp_clk 1.510 and 0.169
ns (func, slow corner); 236 pins at the pin table's positions and layers, 8
chains of 885 to 886 and 748 to 749 flops with one latched crossing; the
``scan_en`` window at the pin 1.428 to 21.578 ns slow and 0.641 to 20.709 ns
fast, with its hold at the scan flops 0.696 and 0.265 ns; both OCCs with two
pulses in each of the 96 capture requests, with the routed delays of both
corners; the scan shift, the X check and the workload's latencies on the
final netlist; and the ECO's hand-off views read back. ``make
eco-views-compare`` then compared the two layouts' Liberty port figures::

    slow: 422 figures, 196 differ, largest 0.43 ps, 0 non-numeric figures differ
    typ: 422 figures, 173 differ, largest 0.26 ps, 0 non-numeric figures differ
    fast: 422 figures, 158 differ, largest 0.15 ps, 0 non-numeric figures differ

The OCC simulations with routed delays print setup and hold warnings of the
cell models in data flops that the OCC bench drives without regard to the
clocks (259 lines in the whole log, against 129 for one design in release
1.1); the OCC check judges the clock pulses only.

CI rehearsal
------------

``.ci/run`` on a fresh clone of commit bcf63cc (the code of 6ec2ea6; the
later commit changes documents only), with an empty HOME and a minimal
environment, passed in 11 minutes 18 seconds beside the release run: the
frozen bench 18 of 18, the ECO's patched copy (model self-check and bench,
with ``bench_weak_burst_evm=274`` and ``bench_weak_burst_verdict=1``),
coverage, mutants, the flow through stitching with its checks and their bad
cases, equivalence, the early sign-off and the netlist checks.
