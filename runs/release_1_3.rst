Release 1.3
===========

Release 1.3 adds the 125 MHz grade (run record The 125 MHz grade) to the
layouts of release 1.1 and release 1.2, which stay as they were released.
``make signoff`` now rebuilds release 1.1's layout and holds it to its
committed checksums, writes the ECO's patched copy once, and then runs two
jobs side by side: the frozen design with the ECO (held to release 1.2's
checksums), and the grade.

Release run
-----------

A fresh clone of commit 118c2c3 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--release -j 6"`` at the Makefile's thread counts,
from 12:00:22 to 14:15:55 (135 minutes 33 seconds), beside the end of the grade's drc
run and a CI rehearsal.

========================================== ============ ============ ==========
part                                       start        end          time
========================================== ============ ============ ==========
release 1.1's layout, empty folder to GDS  12:00:22     12:08:42     8 min 20 s
release 1.1's checksums                    12:08:42     12:08:43     1 s
frozen design: sign-off command            12:08:43     13:11:51     63 min 8 s
frozen design: project checks              13:11:51     13:14:10     2 min 19 s
ECO: ``make eco`` and release 1.2's        13:14:10     13:17:05     2 min 55 s
checksums
ECO: sign-off command                      13:17:05     14:14:17     57 min 12 s
ECO: project checks and views comparison   14:14:17     14:15:55     1 min 38 s
grade: layout, empty folder to GDS         12:08:43     12:17:34     8 min 51 s
grade: sign-off command                    12:17:34     13:13:00     55 min 26 s
grade: project checks                      13:13:00     13:15:12     2 min 12 s
========================================== ============ ============ ==========

The times come from the make's own time stamps and the dates of the files
that each part writes last. The two jobs shared the machine's 15 cores, so
each part took longer than it would alone.

The make's lines that decide (each check's other lines are in the log)::

    build/flow/5_final.def: OK
    build/flow/1_synth.v: OK
    build/flow holds release 1.1's final DEF and synthesized netlist
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    project checks on build/flow passed
    eco: 170 cells added, 12 removed, 0 resized, 72 pins moved, 289 nets rerouted, 0 router violations, 0 antenna nets
    the frozen build is unchanged: 6 files of build/flow checked
    build/eco/flow/5_final.def: OK
    build/eco/flow/5_final.v: OK
    build/eco/flow/1_synth.v: OK
    PASS  frozen       7 of 7 items passed, 260 s
            note: placement: frozen.except allows 12 changes
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS bmt_eco: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/eco/flow (ECO) passed
    slow: 422 figures, 196 differ, largest 0.43 ps, 0 non-numeric figures differ
    PASS  frozen       4 of 4 items passed, 223 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS bmt_125: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/grade/flow (grade) passed
    sign-off and the project's checks passed: frozen design, ECO and 125 MHz grade

This is the sign-off of release 1.3. Release 1.1's layout and the ECO were
rebuilt byte for byte (their checksums), and their sign-off figures equal
those of release 1.2's release run: setup +0.402 and +0.365 ns, hold +0.082
ns, 43.69 and 43.71 mW, the record 23 of 23 and 25 of 25. The grade's
final DEF is byte for byte the one of the grade's record run (sha256
95a17058), and its figures equal that run's: setup +0.306 ns, hold +0.075
ns, 44.32 mW, drop 0.104% (VDD) and 0.095% (VSS), the record 26 of 26. Under
``--release`` the mutants count the design's own bench alone, 86.7% and
85.0% (the record run, which adds the extra bench, gave 90% and 90%).

The project's checks on the grade ran every netlist simulation at
8.000 ns, and each printed "est_clk period asked 8.000 ns, bench ran at
8.000 ns" (latency, OCC without delays and with the routed delays of both
corners, scan shift, X). Those of the frozen design and of the ECO ran at
8.510 ns. The grade's clock trees (est_clk 1.734 ns of insertion and 0.230
ns of skew, smp_clk 1.390 and 0.294 ns), its floorplan check (52.40%, 236
pins at the pin table's positions, 8 chains with one latched crossing), its
``scan_en`` window (1.510 to 21.669 ns slow, 0.658 to 20.727 ns fast) and
its views (largest difference 10 ps) gave the figures of ``make
grade-checks`` in the run record The 125 MHz grade.

The OCC simulations with routed delays print setup and hold warnings of the
cell models in data flops that the OCC bench drives without regard to the
clocks, as in release 1.2. The OCC check judges the clock pulses only.

Figures of the checks
---------------------

The project's checks and the sign-off command's reports in the same make
gave the figures that the README and the Release notes quote. The ECO's
checks on ``build/eco/flow`` printed::

    PASS func     est_clk   domain on est_clk  insertion 1.646 ns (limit 2.70), skew 0.205 ns (limit 0.60), 3585 sinks
    PASS func     smp_clk   domain on smp_clk  insertion 1.510 ns (limit 2.70), skew 0.169 ns (limit 0.60), 2884 sinks
    ok   utilization at the floorplan 52.31%
    ok   236 pins at their positions and layers of the pin table
    shift_slow hold  scan flop enables         6537 pins  slack   0.696 ns  at u_equalizer.product_b_q[2][32]$_DFF_PP0_/SCE
    shift_slow window at the pin from 1.428 to 21.578 ns after the scan_clk rise
    shift_fast hold  scan flop enables         6537 pins  slack   0.265 ns  at u_equalizer.product_b_q[2][32]$_DFF_PP0_/SCE
    shift_fast window at the pin from 0.641 to 20.709 ns after the scan_clk rise

The frozen design's checks printed the same lines, except a skew of 0.206
ns for est_clk, and both found 8 chains of 748 to 886 flops, the longest
8.4% above the mean of 817.1. The grade's ``make scan-enable-timing`` gave
these hold slacks, the least at the OCC recording flops::

    shift_slow hold  scan flop enables         6537 pins  slack   1.018 ns  at u_trigger.holdoff_q$_DFF_PP0_/SCE
    shift_slow hold  OCC recording flops          2 pins  slack   0.373 ns  at u_occ_smp.shift_done_q$_DFF_PN0_/D
    shift_slow window at the pin from 1.510 to 21.669 ns after the scan_clk rise
    shift_fast hold  scan flop enables         6537 pins  slack   0.408 ns  at u_trigger.holdoff_q$_DFF_PP0_/SCE
    shift_fast hold  OCC recording flops          2 pins  slack   0.156 ns  at u_occ_smp.shift_done_q$_DFF_PN0_/D
    shift_fast window at the pin from 0.658 to 20.727 ns after the scan_clk rise

In the ECO the least hold of every group is that of the scan flops, 0.696
and 0.265 ns. The sign-off command's reports of the three runs give:

=============================== ============== ============== ==============
figure                          frozen design  ECO            grade
=============================== ============== ============== ==============
bench items                     18 of 18       18 of 18       18 of 18
line and branch coverage        99.387%,       99.387%,       99.387%,
                                99.08%         99.08%         99.08%
cells after synthesis           62,865         63,211         63,211
placed cells                    72,945         73,103         73,418
nets routed again (goals)       n/a            374            n/a
=============================== ============== ============== ==============

The synthesis report counts 8 cells more, the SRAMs (63,219 for the ECO's
and the grade's netlist). The ECO script's own line counts 289 nets
rerouted, and the sign-off command's goal counts 374 nets routed again
against release 1.1's database. The README quotes the goal's figure, to
which the limit of 600 applies.

CI rehearsal
------------

``.ci/run`` on a fresh clone of commit f4a69c1 (the code of 118c2c3; the
later commits change documents only), with an empty HOME and a minimal
environment, passed in 13 minutes 31 seconds beside the release run. Its
ECO job wrote the patched copy once and ran the ECO's bench and the grade's
bench at 8.000 ns side by side (18 of 18 items each). An earlier rehearsal,
with the two benches in series and beside the grade's record and drc runs,
passed in 17 minutes 40 seconds.

Checks not made here
--------------------

``make release-sums-bad`` ran by hand on the grade's layout in the working
tree (commit f4a69c1), not in the release run. Release 1.1's checksums
failed on both of its files, as they must::

    build/grade/flow/5_final.def: FAILED
    build/grade/flow/1_synth.v: FAILED
    PASS release-sums-bad: release 1.1's checksums failed on the grade's layout

The kit's extra DRC rules ran on the grade in a drc run of their own (run
record The 125 MHz grade), not in the release run, which leaves them out at
this size. The density rules were not run.
