Runs
====

Each run that decided something has a record in this folder. Slack is setup
slack at the slow corner (1.08 V, 125 C) with 5% derates and 3% uncertainty,
in the worst of the three modes, on placement wire estimates and ideal clocks
up to placement and on extracted wires with the built tree after routing. Hold
is the worst at the slow and fast corners. Runs that stopped before the clock
tree read "not run" in the later columns.

=============================== ======== ========== =========== ======== ======== ========= ======= ============
run                             commit   stage      WNS (ns)    TNS (ns) hold     overflow  DRC     area (um2)
=============================== ======== ========== =========== ======== ======== ========= ======= ============
first_synthesis (N=32)          234c4a7  synthesis  -1.448 est  n/a      not run  not run   not run 1,794,316
sizing (N=24)                   234c4a7  synthesis  -1.561 est  n/a      not run  not run   not run 1,717,271
placement_n24                   cd1a5ec  placement  +0.508 est  0.000    not run  not run   not run 1,859,903
route_n24                       9105849  routed     +0.193 est  0.000    +0.103   2 edges   0       1,884,052
signoff_first                   aebe571  sign-off   +0.020 est  0.000    +0.078   2 edges   unended 1,884,052
gr_metal2_025 (dropped)         05f1e59  g. route   +0.212 est  0.000    +0.100   4 edges   not run not read
route_no_overflow               7fb09f9  routed     +0.280 est  0.000    +0.098   0 edges   0       1,890,228
signoff_second                  fb17742  sign-off   +0.167 est  0.000    +0.083   0 edges   0       1,890,228
signoff_third (PASS)            25f2003  sign-off   +0.167 est  0.000    +0.083   0 edges   0       1,890,228
outline_lockup                  6e0762d  routed     +0.236 est  0.000    +0.087   0 edges   0       1,883,290
revised_rtl_gaps_0_20 (failed)  f4c89ab  g. route   -0.732 cap  -195.583 +0.101   44 edges  not run not read
revised_rtl_gaps_40_40 (failed) f4c89ab  g. route   -0.491 cap  -325.688 +0.100   4 edges   not run not read
revised_rtl_gaps_60_60 (failed) f4c89ab  g. route   +0.227 cap  0.000    +0.100   18 edges  not run not read
revised_rtl                     2b4a09f  routed     -0.841 cap  -480.5   +0.089   0 edges   0       1,944,084
views_check                     4482462  views      n/a         n/a      n/a      n/a       n/a     n/a
reset_trees (dropped)           n/a      g. route   -0.225 cap  -0.337   +0.157   not run   not run 1,893,750
closure_no_band (failed)        8b5f6f4  g. route   +0.351 est  0.000    +0.103   3 edges   not run not read
closure                         dfa1975  routed     +0.261      0.000    +0.077   0 edges   0       1,896,905
clean_signoff (PASS)            1a38a27  sign-off   +0.261      0.000    +0.077   0 edges   0       1,896,905
integration_checks              1af2705  checks     n/a         n/a      n/a      n/a       n/a     n/a
fixed_pins                      dd45638  routed     +0.752 cap  0.000    +0.108   0 edges   0       1,920,741
scan_en_shift                   6843d40  timing     +0.261      0.000    +0.077   0 edges   0       1,896,905
band_10 (failed)                0e877f4  g. route   +0.396 cap  0.000    +0.102   2 edges   not run not read
band_20 (dropped)               966f152  g. route   +0.372 cap  0.000    +0.101   17 edges  not run not read
band_15                         966f152  routed     +0.473 est  0.000    +0.110   0 edges   0       1,908,884
release_1_1_record              ef3de7e  sign-off   +0.402      0.000    +0.082   0 edges   n/a     1,908,884
release_1_1_drc (PASS)          ef3de7e  drc        n/a         n/a      n/a      n/a       0       n/a
release_1_1 (PASS)              ef3de7e  sign-off   +0.402      0.000    +0.082   0 edges   0       1,908,884
eco_rounding                    c40ce0a  ECO        +0.176      0.000    +0.076   n/a       0       1,898,304
eco_rounding_1_1                d47b8e6  ECO        +0.365      0.000    +0.082   n/a       not run not read
release_1_2_record (ECO)        ef81c77  sign-off   +0.365      0.000    +0.082   n/a       n/a     1,910,276
release_1_2_drc (ECO, PASS)     ef81c77  drc        n/a         n/a      n/a      n/a       0       n/a
release_1_2 (PASS, both)        6ec2ea6  sign-off   +0.365      0.000    +0.082   n/a       0       1,910,276
grade_1 (failed)                n/a      g. route   +0.372 est  0.000    +0.100   17 edges  not run not read
grade_2 (failed)                3b7d6c0  g. route   +0.372 est  0.000    +0.100   1 edge    not run not read
grade_3a_band_20 (dropped)      n/a      g. route   not read    not read not read 5 edges   not run not read
grade_3b                        af9140e  routed     +0.391 est  0.000    +0.099   0 edges   0       1,915,129
grade_record (125 MHz)          af9140e  sign-off   +0.306      0.000    +0.075   0 edges   n/a     1,915,129
grade_drc (125 MHz, PASS)       af9140e  drc        n/a         n/a      n/a      n/a       0       n/a
release_1_3 (PASS, all three)   118c2c3  sign-off   +0.306      0.000    +0.075   0 edges   0       1,915,129
layout117_bypass (dropped)      n/a      placement  -16.559 cap -33.117  not run  not run   not run not read
layout117                       c012428  routed     +0.438      0.000    +0.089   0 edges   0       1,910,825
grade_1_4                       c012428  routed     +0.336      0.000    +0.095   0 edges   0       1,923,047
layout117_record (117.5 MHz)    8b26272  sign-off   +0.387      0.000    +0.066   0 edges   n/a     1,910,825
grade_record_1_4 (125 MHz)      8b26272  sign-off   +0.214      0.000    +0.084   0 edges   n/a     1,923,047
release_1_4 (PASS, both)        c012428  sign-off   +0.387      0.000    +0.066   0 edges   0       1,910,825
grade_1_5_first (failed)        n/a      g. route   not read    not read not read 1 edge    not run not read
layout117_1_5_m4 (failed)       n/a      g. route   not read    not read not read 1 edge    not run not read
layout117_1_5_m2 (failed)       n/a      g. route   not read    not read not read 1 edge    not run not read
grade_rec_1_5_crossing (failed) n/a      sign-off   not read    not read not read 0 edges   n/a     not read
grade_1_5_m3 (failed)           n/a      g. route   not read    not read not read 15 edges  not run not read
layout117_1_5                   792b809  routed     +0.178 cap  0.000    +0.097   0 edges   0       1,915,530
grade_1_5 (capture miss)        792b809  routed     -0.062 cap  -0.301   +0.106   0 edges   0       1,934,964
layout117_record_1_5            792b809  sign-off   +0.300      0.000    +0.093   0 edges   n/a     1,915,530
grade_slack_1_5 (slack only)    792b809  sign-off   +0.200      0.000    +0.082   0 edges   n/a     1,934,964
grade_record_1_5 (125 MHz)      792b809  sign-off   +0.200      0.000    +0.082   0 edges   n/a     1,934,964
release_1_5 (PASS, both)        7ab584f  sign-off   +0.300      0.000    +0.093   0 edges   0       1,915,530
drc_117_1_5 (117.5 MHz, PASS)   792b809  drc        n/a         n/a      n/a      n/a       0       n/a
=============================== ======== ========== =========== ======== ======== ========= ======= ============

The three failed runs of the revised RTL give the slack after the timing
repair behind the clock tree, on placement estimates, because they stopped at
global routing. The revised_rtl row gives the sign-off command's slack, with
"cap" for capture mode, and its TNS is the sum over the recovery misses. Its
record is Revised RTL on the frozen outline. The records Frequency estimate
figure, Rounding of z_k for weak bursts and OCC pulses on the routed layout
hold runs that are not layout stages. The views_check row writes and reads back the hand-off views of the
revised_rtl layout and changes none of its figures. Its record is Read-back of
the hand-off views. The integration_checks row measures the clock trees, pins,
feed points, lock-up latch and OCCs of the layout of commit 1af2705 for the
integration notes, with the sign-off command's power and drop checks, and its
OCC check fails at the slow corner. Its record is Integration checks on the
layout of commit 1af2705.

The record Closure of the revised RTL holds the reset_trees,
closure_no_band and closure rows. The clean_signoff row is the release run
of the same layout, rebuilt from a clean checkout; its record is
Clean-checkout sign-off. The
reset_trees variant was a flow change that was not kept, so it has no
commit, and it stopped after the tree's repair, which its slack and area come
from. The closure row gives the sign-off command's slack and electrical
checks.

The fixed_pins row is the layout rebuilt with every pin at its position of the
pin table, with the flow's own figures after the routed hold repair. Its
record is Fixed pin positions.

The scan_en_shift row is the sign-off command's timing group on the layout of
release 1.0 with scan_en free in shift; its record is Timing of scan_en. The
band rows rebuild the fixed pins with that constraint and the cell-free band
west of the SRAM column at 10, 20 and 15 µm. band_10 stopped at the global
route, whose slack and hold are the flow's after the repairs there, and
band_20 was run only to the global route. band_15 gives the flow's figures
after the routed hold repair; the band_20 row runs on a copy of commit
966f152 with the band set to 20 µm. Their record is Fixed pin positions.

The release_1_1 rows are the three sign-off runs of the layout of commit
966f152 rebuilt from a clean checkout: the record run, the drc run with the
kit's extra rules and the release run of ``make signoff``. Their record is
Release 1.1.

The release_1_2 rows are the runs of the sign-off command on the ECO's layout
(release 1.1's routed database with the z_k rounding ECO): the record run
that wrote the bmt_eco rows of runs/signoff.csv, the drc run with the kit's
extra rules, and the release run of ``make signoff`` on a clean clone, whose
figures are the ECO's (the frozen design's equal those of release_1_1). The
area is the flow's design area after the ECO. Their record is Release 1.2.

The eco_rounding_1_1 row is ``make eco`` on the routed database of release
1.1, with 18 checks of the sign-off command and no decks. The eco_rounding row is the functional ECO of release 1.2 on the layout of
commit dfa1975, with the sign-off command's slack and the router's count. Its
record is Functional ECO of the z_k rounding.

The grade rows lay out release 1.2's function with est_clk at 8.000 ns on
release 1.1's floorplan. grade_1 ran on uncommitted settings (the release's),
grade_2 adds the full global reroute and grade_3a a 20 µm band on top of it,
uncommitted. Their figures are the flow's after the repairs at global route,
where each stopped. grade_3b gives the flow's figures after the routed hold
repair, and grade_record and grade_drc are the sign-off command's record run
and its drc run with the kit's extra rules on that layout. Their record is
The 125 MHz grade. The release_1_3 row is the release run of ``make
signoff`` on a clean clone, which signed off release 1.1's layout, the ECO
and the grade. Its figures are the grade's (those of the other two equal
the release_1_1 and release_1_2 rows), and its record is Release 1.3.

Synthesis slack is the synthesis tool's own estimate before any repair, so it
reads worse than the placed figures.

runs/signoff.csv holds the main figures against which the sign-off command's
record check compares each run. It is written by the command itself, with
``signoff run signoff/bmt.toml --only`` (every check but drc) ``--record``,
and its rows named bmt were last written on the layout of release 1.1
(commit 966f152), rebuilt by ``make final`` from a clean checkout (run record
Release 1.1). Its rows
named bmt_eco hold the ECO's figures, written by ``signoff run
signoff/bmt_eco.toml --only`` (every check but drc) ``--record`` on the ECO
built from release 1.1's database (run record Release 1.2). Its rows named
bmt_117 and bmt_125 hold the figures of release 1.4's 117.5 MHz layout and
grade, written by ``signoff run signoff/bmt_117.toml`` and
``signoff/bmt_125.toml --only`` (every check but drc) ``--record`` on the
layouts of commit 8b26272, which the release run rebuilt byte for byte (run
record Release 1.4). Both were renewed by the same command on the layouts
of release 1.5 at commit 792b809, which its release run rebuilt byte for
byte (run record Release 1.5).

The release 1.4 rows lay out the mended function (patch 06) afresh. The
layout117_bypass row is the first 117.5 MHz layout, whose APB data users
read the reset state through its scan bypass, stopped at placement with the
capture-mode path from ``est_rst_n`` to ``apb_pready`` as its worst (the
grade's first layout stopped with it). layout117 and grade_1_4 give the
flow's figures after the routed hold repair, and the record rows the sign-off
command's record runs on those layouts, which wrote the bmt_117 rows and
renewed the bmt_125 rows of runs/signoff.csv. The release_1_4 row is the
release run of ``make signoff`` on a clean clone, which signed off both
layouts; its figures are the 117.5 MHz layout's, and the grade's equal the
grade_record_1_4 row. The area is the cells' and the SRAMs' together. Their
record is Release 1.4.

The release 1.5 rows lay out the function with patch 08. grade_1_5_first is
the grade of the first form of the mend with release 1.4's settings, and the
two layout117_1_5 failures the third form's 117.5 MHz layout with the
release's settings and then with all of Metal4; each left one gcell edge a
track over at the south-west corner of the reference pair's channel.
grade_rec_1_5_crossing is the sign-off command's record run of the third
form's grade, which failed the crossing check on the reset synchronizer's
first stage feeding two flops. grade_1_5_m3 is the fourth form's grade with
the settings before commit 792b809. layout117_1_5 and grade_1_5 give the
flow's figures after the routed hold repair, in capture mode, where the
grade's recovery check from ``est_rst_n`` to the capture's read registers
misses. layout117_record_1_5 is the sign-off command's record run of the
117.5 MHz layout (every check but drc), and grade_slack_1_5 its slack and
electrical checks alone on the grade, which meet the recovery check that the
flow's timing misses. grade_record_1_5 is the grade's record run. Those two
record runs renewed the bmt_117 and bmt_125 rows of runs/signoff.csv. The
release_1_5 row is the release run of ``make signoff`` on a clean clone,
which signed off both layouts; its figures are the 117.5 MHz layout's, and
the grade's equal the grade_record_1_5 row. drc_117_1_5 is the sign-off
command's drc check with the kit's extra rules on the 117.5 MHz layout. The
area of the rows of commits 792b809 and 7ab584f is the cells' and the SRAMs'
together as the sign-off command read it on those DEFs. Their record is
Release 1.5.
