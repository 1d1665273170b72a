Release 1.5
===========

Release 1.5 mends two faults of release 1.4's function, both at a reset that
any user may give at any time, and lays the mended function out again at
117.5 MHz in ``build/layout117/flow`` (``make layout117``,
signoff/bmt_117.toml) and as the 125 MHz grade in ``build/grade/flow``
(``make grade``, signoff/bmt_125.toml). Both keep release 1.1's pins and
outline. The RTL change is patch 08 in eco/ and the new bench run is patch
09, applied to the copy that ``make eco-source`` writes.

Faults and mends
----------------

APPLY's applied fields could show an apply that an smp reset had dropped.
est sends the configuration by toggling its request in the APPLY_SEND state,
and the handshake is held in reset while est's copy of the smp reset state is
low. Where that copy was released at the edge that ended APPLY_SEND, the
request stayed unsent, APPLY_WAIT_ACK found the acknowledge equal to the
request (both zero) at the next edge, and the fields took the entry and
threshold as though smp had answered. smp held no configuration, so the next
burst gave no trigger while APPLY read ``24340020``. An apply whose request
falls due while est's copy of the smp reset state is low now ends at once and
is dropped, which the interface allows, so the fields change only when smp
answers a request that was sent.

An est reset alone could write the host's word at another reference address.
The est reset cleared the flops ahead of the reference SRAM pins (the
scheduler's read flags, the equalizer's reference request, the apply state,
the host's pending flag) at once, each through its own branch of the reset
tree. With a host write waiting behind the frequency pass, a reset in the
setup window of an edge could clear the read flags before the host's flag,
so the write enable rose and the address moved from the pipeline's word to
the host's while the macro was enabled. The est pipeline (the capture's read
side, the scheduler, the estimator, the rotator, the equalizer, the EVM unit
and the reference) now takes the est reset from a copy of the est reset
state in a register of est_clk (``u_est_state_est``, a ``bmt_state_sync`` like
each domain's copy of another domain's reset). It asserts at the first
est_clk edge after ``est_rst_n`` falls and releases two est_clk cycles after
it rises, as the rest of est does, so no access takes an extra cycle. The
record FIFO, the symbol store and the APB bridge keep the asynchronous
assertion, so ``rec_tvalid`` still falls at once.

Three forms of the mend came before this one. The first gave the registered
reset to the scheduler, the equalizer, the reference and the capture's read
side only. On its netlist the split-edge model still found 22 reference SRAM
pins that flops of the estimator and the rotator, cleared asynchronously,
reached through logic that synthesis had shared, although the RTL gives those
flops no effect on the pins. The whole pipeline then took the registered
reset, and the count fell to zero. That second form and the third took the
register from the first stage of the est reset synchronizer, so that it
released at the very edge of the second stage. The sign-off command's
crossing check failed the third form's grade layout on it::

    FAIL  crossings    13 of 14 items passed, 3974 s
            fail reset/est_rst_n: est_rst_n to u_reset_sync_est.stage1_q: stage 1 of 2
            (u_reset_sync_est.stage1_q) must feed one flip-flop of its own clock and
            nothing else, and feeds u_reset_sync_est.edge_q, u_reset_sync_est.stage2_q

A first stage that feeds two flops can resolve differently in each of them,
so the register now has a first stage of its own. The two releases can then
differ by one cycle when ``est_rst_n`` rises inside the recovery window of an
edge, as the copies in the other domains can.

Tests
-----

========================== ============================================== ==================
run                        release 1.4's source                           mended source
========================== ============================================== ==================
reset_smp_apply_drop       APPLY shows entry 2 threshold 2400, but burst  PASS, 235 trials
                           0 gave 0 triggers and 0 processed records
reset_reference_write,     reference word 152 reads 8a94501a, expected    PASS
est reset alone, split     e95f16a1 (pattern pipeline-first)
========================== ============================================== ==================

reset_smp_apply_drop (patch 09) sweeps an smp reset across an APPLY of the
entry of burst 0 of the full_length case: its end in steps of half an est_clk
cycle from before the write to after busy ends, and the start of a reset of
the minimum length in steps of one cycle. After each trial APPLY must not be
busy and must read zero or the entry and threshold written, and burst 0 must
give no trigger, or one trigger and its record, to match. On the mended RTL
the 235 trials gave 106 applies taken, 79 dropped and 50 refused with
``apb_pslverr``. On release 1.4's RTL three trials failed, two with the end
of the reset swept and one with its start.

The est reset's case needs a split that zero-delay simulation can't make. The
split-edge model now also gives every reference SRAM pin a select bit for
each net that the est reset can change between two edges: a reset port, or
a flop whose clear or preset a reset port reaches through logic. Random
patterns did not reach the fault on release 1.4's netlist, so a named
pattern, pipeline-first, sets late every such net at the address and enable
pins and only the host's nets at the write enables. On release 1.4's
netlist 22 pins read 3,138 such nets, and the run with the est reset alone
wrote the host's word ``8a94501a`` into word 152 (0x098, entry 2), with
A_MEN and A_WEN high and A_ADDR at 0x98 at the edge. On the mended netlist
no pin reads such a net, and ``make split-check`` passes 48 runs. ``make
reset-bench-bad14`` and ``make split-check-bad14`` hold both failures.

Layouts
-------

The mended copy synthesizes to 63,512 cells (release 1.4's copy: 63,300),
with 6,610 registers (6,608), and starts at 52.48% utilization on the frozen
outline. An earlier form of the APPLY mend kept a flag of its own for an
open request. Its copy synthesized to 63,456 cells and 52.50004% at the
floorplan, 1.3 µm² beyond the floorplan check's window of 52.0% within half
a point, so the apply is now dropped in its send state instead, which needs
no flop (52.49% with the third form of the reset mend).

Both layouts ran the release's scripts, and both global routes overflowed
in or beside the reference pair's channel, where the nets of both macros
come in from the west:

* The grade, with release 1.4's settings, kept one Metal2 edge a track over
  at the channel's south-west corner with the first form of the reset mend,
  and two Metal2 edges in the cell-free band beside u_ref1 with the second.
  With a quarter of Metal2's tracks reserved in place of 30%, the second and
  third forms routed. The fourth form (this one) left 14 Metal3 and 3 Metal5
  edges a track or two over inside the channel. From its placement and
  clock tree, the global route alone left 4 edges with Metal3 at 45% and
  Metal5 at 15%, 2 edges with 45% and 10%, and none with 40% and 10% (or
  35% and 10%). The grade now reserves 40% of Metal3 and a tenth of Metal5
  (grade/settings.tcl).
* The 117.5 MHz layout, with the release's settings, kept one Metal4 edge a
  track over at the channel's south-west corner with the third form, and,
  with all of Metal4 given, one Metal2 edge beside it. It now takes the
  grade's settings of release 1.4 with a quarter of Metal2 reserved, from a
  file of its own (layout117/settings.tcl): the full reroute, all of Metal4
  and three quarters of Metal2. It routed with them in the fourth form too.

Metal2, Metal3, Metal4 and Metal5 are a sixth, a quarter, a fifth and a
sixth full. Release 1.1's build reads neither file.

=================================== ============== ==============
stage                               117.5 MHz      grade
=================================== ============== ==============
global route: overflow              0 gcell edges  0 gcell edges
global route: setup, hold (slow)    +0.249, +0.237 +0.356, +0.233
routed: router violations, antennas 0, 0           0, 0
routed: setup, hold (slow)          +0.372, +0.299 +0.302, +0.318
routed: hold (fast)                 +0.100         +0.106
=================================== ============== ==============

The project's checks (``make layout117-checks`` and ``make grade-checks``)
passed on both layouts of commit 792b809: clock trees, floorplan and scan
(52.48% at the floorplan, 236 of 236 pins, 8 chains), OCC with and without
routed delays, scan shift, X, latency, 48 split runs, ``scan_en`` timing and
views. The integration notes give their figures under Release 1.5.

Record runs
-----------

``signoff run signoff/bmt_117.toml -j 6 --only`` (every check but drc)
``--record`` on the 117.5 MHz layout of commit 792b809, from 10:08 to 11:53
beside the other runs, ended::

    SIGNOFF PARTIAL bmt_117 (not signed off): 29 passed; not applicable: rebuilt,
    levels, faults, record; not run: drc
    figures: ... synth_cells=63504 ... power_mw=44.519 period_ns=8.51
    setup_slack_ns=0.29973 hold_slack_ns=0.092708 ...

It renewed the bmt_117 rows of runs/signoff.csv. Line and branch coverage
are 99.3% and 98.8% by the design's own bench, and mutants 86.7% (control
85.0%), with survivors 0, 1, 23, 95 and 103 of this draw, of the kinds of
release 1.4's. 482 of 21,838 RTL compare points rest on random cycles. The
crossing check passed 14 of 14 items on this form of the mend.

The grade's record run on the same commit was stopped after half an hour,
when the flow's own timing of the routed grade showed the capture-mode
recovery check from ``est_rst_n`` to the capture's read registers missing by
0.062 ns at the slow corner (TNS -0.301 ns)::

    eco capture_slow   setup wns   -0.062 tns    -0.301  hold wns    0.318 tns     0.000

    Startpoint: est_rst_n (input port clocked by est_clk)
    Endpoint: u_capture.dout_q[19]$_DFF_PP0_
              (recovery check against rising-edge clock est_clk)
       8.331   data arrival time
       8.269   data required time
      -0.062   slack (VIOLATED)

In capture mode the tester drives the est pipeline's reset directly through
the scan bypass of ``u_est_state_est``, which sits near the south pins
(1,728, 227 µm), and the net reaches the capture's read registers below
u_cb0 (485, 1,357 µm) through a chain of 20 buf_16 that the repairs built.
The sign-off command's own timing of the same layout meets it:
``signoff run signoff/bmt_125.toml -j 4 --only slack,electrical`` passed
(``figures: period_ns=8 setup_slack_ns=0.19956 hold_slack_ns=0.082493``,
slack 57 of 57, electrical 28 of 28), as its extraction reads these nets
faster than the flow's.

The grade's record run, ``signoff run signoff/bmt_125.toml -j 6 --only``
(every check but drc) ``--record`` on the same layout, ran from 12:14 to
13:57 beside the drc runs below and ended::

    SIGNOFF PARTIAL bmt_125 (not signed off): 29 passed; not applicable: rebuilt,
    levels, faults, record; not run: drc
    figures: ... synth_cells=63504 ... cell_area_um2=1.0739e+06
    wire_length_um=3.2763e+06 power_mw=46.992 period_ns=8
    setup_slack_ns=0.19956 hold_slack_ns=0.082493 ...

It renewed the bmt_125 rows of runs/signoff.csv. Against release 1.4's
grade, power on the workload rose from 44.51 to 46.99 mW, cell area from
1.0620 to 1.0739 mm² and wire length from 3.214 to 3.276 m. Coverage,
mutants, survivors and the crossing check read as in the 117.5 MHz run, and
482 of 21,838 RTL compare points rest on random cycles.

Earlier record runs on this work did not finish: the first pair, on the
second form of the mend, stalled when the machine ran out of memory with a
CI rehearsal, a layout and a drc run beside it, and a second pair was
stopped when the APPLY mend changed form. The third form's 117.5 MHz record
run was stopped after its grade's crossing failure.

Extra DRC rules
~~~~~~~~~~~~~~~

``signoff run signoff/bmt_117.toml -j 2 --only drc --out build/drc_117``
and the same for ``signoff/bmt_125.toml`` (``build/drc_grade``), without
``--release`` and so with the kit's extra rules, ran on the layouts of
commit 792b809, which the release run below rebuilt byte for byte. They
started at 12:15 and 12:25. Both finished the front-end, back-end and wells
decks with no marker (``front``, ``back`` and ``wells`` reports with 0
items) by 12:37 and 12:47, and went on into the extra rules. The grade's run
was stopped at 14:32, after 1 hour 45 minutes in the extra rules, when free
memory fell to 3.4 GB during the release run's sign-off, to keep the release
run from running out of memory; it gave no verdict, and the README lists
the grade's extra rules as open. The 117.5 MHz run ran the extra rules in one
thread, flat, and ended at 16:50 (16,628 s in all)::

    PASS  drc          3 of 3 items passed, 16628 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
            RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL bmt_117 (not signed off): 1 passed; not run: ...

Its deck item reads "ran 862 KLayout rules", and the extra rules' report
holds no marker, so the 117.5 MHz layout of release 1.5 passes the kit's
main and extra rules.

Release run
-----------

A fresh clone of commit 7ab584f with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--release -j 6"`` at the Makefile's thread counts,
from 13:57:08 to 15:34:41 (97 minutes 33 seconds), beside the two drc runs
above (the grade's stopped at 14:32).

========================================== ============ ============ ===========
part                                       start        end          time
========================================== ============ ============ ===========
release 1.1's layout, empty folder to GDS  13:57:08     14:04:13     7 min 5 s
release 1.1's checksums, the patched copy  14:04:13     14:04:21     8 s
117.5 MHz: layout, empty folder to picture 14:04:21     14:11:03     6 min 42 s
117.5 MHz: sign-off command                14:11:03     15:22:30     71 min 27 s
117.5 MHz: project checks                  15:22:30     15:30:45     8 min 15 s
grade: layout, empty folder to picture     14:04:21     14:12:34     8 min 13 s
grade: sign-off command                    14:12:34     15:27:20     74 min 46 s
grade: project checks                      15:27:20     15:34:41     7 min 21 s
========================================== ============ ============ ===========

The times come from the make's own time stamps and the dates of the files
that each part writes last. The runs shared the machine's 15 cores.

The make's lines that decide (each check's other lines are in the log)::

    build/flow/5_final.def: OK
    build/flow/1_synth.v: OK
    SIGNOFF PASS bmt_117: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/layout117/flow (117.5 MHz) passed
    SIGNOFF PASS bmt_125: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/grade/flow (grade) passed
    sign-off and the project's checks passed: 117.5 MHz layout and 125 MHz grade

Both record checks passed (25 and 26 items), against the rows that the
record runs above wrote.

Figures of the checks
~~~~~~~~~~~~~~~~~~~~~

Both layouts gave the figures of their record runs, and their final DEFs,
final netlists and pictures equal those of the working build of commit
792b809 that the pictures and the record runs used (same MD5).

=========================================== ======================== ========================
figure                                      117.5 MHz                grade
=========================================== ======================== ========================
setup, hold (sign-off)                      +0.300, +0.093 ns        +0.200, +0.082 ns
placed cells, synthesized cells             73,081, 63,504           74,222, 63,504
verdict latency, trigger latency            253, 9                   189, 9
weak burst EVM field, verdict               274, 1                   274, 1
line and branch coverage                    99.3%, 98.8%             99.3%, 98.8%
mutants caught by the design's bench        86.7%, control 85.0%     86.7%, control 85.0%
RTL compare points on random cycles         482 of 21,838            482 of 21,838
static drop, VDD and VSS                    0.068%, 0.066%           0.079%, 0.086%
power on the workload                       44.52 mW                 46.99 mW
utilization at the floorplan, chains        52.48%, 8 (8.7%)         52.48%, 8 (8.7%)
insertion, skew (func, slow)                1.732/1.476, 0.242/0.204 1.630/1.377, 0.155/0.192
``scan_en`` window at the pin, slow         1.368 to 21.512 ns       1.407 to 21.556 ns
``scan_en`` window at the pin, fast         0.609 to 20.673 ns       0.627 to 20.694 ns
``scan_en`` hold at the scan flops, slow    1.100, 0.448 ns          0.503, 0.213 ns
and fast
least ``scan_en`` hold, slow and fast       0.562, 0.248 ns          0.480, 0.213 ns
views against flat timing, largest          20 ps                    16 ps
split runs                                  48 of 48                 48 of 48
=========================================== ======================== ========================

Insertion and skew are est_clk/smp_clk in ns. The least ``scan_en`` hold is
at the OCC recording flops, except the grade's at the fast corner, which is
at the scan flops. Under ``--release`` the design's own bench leaves seven
mutants (0, 1, 16, 23, 95, 99 and 103 of this draw), the kinds of release
1.4's seven. The extra bench catches 16 (an OCC pulse count) and 99 (the
reference SRAM's enable), so the record runs, whose notes count both
benches, list the other five.
The document Testbench gives the reasons for the other five under Mutant
survivors. The APB inputs' hold at zero external delay is the integration
notes' (Release 1.5), read on the same layouts.

CI
--

``.ci/run`` on a clean clone of commit 7ab584f, with an empty HOME and a
minimal environment, passed in 1,061 seconds after the release run, beside
the 117.5 MHz drc run. It ran the split and reset runs and their bad runs::

    PASS split-check: 48 runs
    PASS reset-bench-bad14: the reset test failed on release 1.4's RTL
    PASS reset-bench-bad: the reset tests failed on release 1.2's RTL
    PASS split-check-bad14: the split runs failed on release 1.4's netlist
    PASS split-check-bad: the split runs failed on release 1.2's netlist

Its FAIL lines are those of the bad runs, each on the source or netlist of
release 1.2 or 1.4, as the bad runs require.

What was not checked
--------------------

* The split runs give each select one side for the whole run and show the
  order in which changes arrive, not a glitch or a metastable value between
  the two sides. The fault of the est reset needed the named pattern.
* The register that gives the est pipeline its reset samples a first stage
  that falls asynchronously, so at a reset inside its setup window it can be
  metastable for part of a cycle, as every copy of another domain's reset
  state can. No run models that.
* reset_smp_apply_drop accepts ``apb_pslverr`` on an APPLY write whose setup
  phase comes up to two apb_clk cycles after ``smp_rst_n`` rises, while est
  still sees smp in reset. The interface gives PSLVERR while smp is in reset
  and names no such window after it.
