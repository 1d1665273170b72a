The 125 MHz grade
=================

The grade runs est_clk at 8.000 ns with release 1.2's function, on the
outline, pins, pin order and macro places of release 1.1. ``make grade``
writes the patched copy (``make eco-source``) and lays it out in
``build/grade/flow`` with the release's scripts, at ``EST_CLK_PERIOD=8.000``
and with the grade's own settings in grade/settings.tcl. The release's
build names neither, and ``make release-1-1-sums`` found build/flow's final
DEF and synthesized netlist equal to release 1.1's after a rebuild with
these scripts, as ``make release-1-2-sums`` did for the ECO.

Synthesis and floorplan
-----------------------

The patched copy was synthesized at both periods and floorplanned on the
frozen outline (``make floorplan`` into scratch folders, commit 3b7d6c0's
scripts), and the floorplan check read the utilization:

=================== ======= ================ ================== ===========
synthesis at        cells   cell area (µm²)  utilization        check
=================== ======= ================ ================== ===========
8.510 ns            63,219  871,275          52.40%             passes
8.000 ns            63,414  874,766          52.501%            fails
=================== ======= ================ ================== ===========

The window is 52.0% within 0.5 point, so the netlist synthesized at
8.000 ns lies 0.001 point outside it. The grade is therefore synthesized at
8.510 ns, as the release is, and timed at 8.000 ns from the floorplan on.
Its synthesized netlist is the ECO's (sha256 dee86563). The cell counts
above are the synthesis report's, which include the eight SRAMs. The
sign-off command counts 63,211 cells in the same netlist, without them.

Worst paths at 8.000 ns before
------------------------------

Release 1.2's routed layout, timed by the sign-off command at 8.000 ns
(``--only corners,parasitics,slack`` on a copy of signoff/bmt_eco.toml with
the period set, not committed), misses setup by 0.145 ns in func and
capture at the slow corner, on 37 endpoints (1.943 ns in all). The worst
path runs from ``u_estimator.pair_issue_q`` through the operand select, the
multiplier and the product sum to ``u_estimator.imaginary_sum[32]``, 7.06 ns
of logic after the clock::

    u_estimator.pair_issue_q$_DFF_PP0_/Q    2.110
    _096172_/Y (sg13g2_inv_4)               3.408
    remap18575/X (sg13g2_xor2_1)            7.538
    u_estimator.imaginary_sum[32]/D         9.172
    data required time                      9.027
    slack                                  -0.145

On the grade's placement at 8.000 ns (ideal clocks, the flow's estimates),
est_clk had +0.449 ns at ``u_symbol_store.read_data_q[11]``, the symbol
store's read path, and the recovery of the reset ports in capture +0.571 ns
at ``u_capture.dout_q[59]``. After the clock tree the estimator's sums
missed by 0.410 ns (0.614 ns in all), and the repair behind the tree left
capture mode at -0.603 ns on 1,700 recovery endpoints of the raw est reset
(``est_rst_n`` through its buffer tree to the capture banks' read registers
and the reference configuration). Its input delay is half a period, so
the grade gives that tree 0.255 ns less than the release. The repairs at
global route then closed every mode to +0.339 ns.

Attempts
--------

========================= ================================ =============== =========== =========
attempt                   change                           setup at        overflow    result
                                                           global route
========================= ================================ =============== =========== =========
1                         none (release settings)          +0.372 ns       17 edges    stopped
2                         full reroute on overflow         +0.372 ns       1 edge      stopped
3a                        and a 20 µm band west of the     not read        5 edges     dropped
                          SRAM column
3b                        and all Metal4 tracks to the     +0.339 ns       0 edges     kept
                          global router
========================= ================================ =============== =========== =========

The setup column is the flow's figure after the repairs at global route, on
the global routes' estimate. Attempts 1 and 2 share every stage up to that
point. Attempt 1 stopped at global route. The repairs there (1,586 buffers
inserted, 1,401 removed, 9,558 cells resized) changed many nets, and the
incremental route left 17 gcell edges a track over in the die's east
margin, beside the reference SRAMs (x 2,080.8 to 2,091.8 µm, y 842 to
950 µm), where the first full route had none. The incremental router
reroutes only the changed nets and those beside the congestion.

Attempt 2 routes every net again where the incremental routes overflow
(``groute_full_reroute``, on for the grade only). One Metal4 edge stayed a
track over (capacity 7) at the south-west corner of the reference pair's
channel (x 1,663.2 µm, y 957.6 µm), where the nets into the channel run
north along the column's west edge, next to the tightest area of the die
at 110%.

Attempt 3a widened the cell-free band west of the column from 15 to 20 µm,
to give those nets more tracks. It left 5 edges over, as the same change
did on release 1.1's layout (run record Fixed pin positions), and was
dropped. Attempt 3b gives the global router every Metal4 track (layer
adjustment 0 in place of 0.05), since Metal4 is 20% full. The global route
then had no overflow, and the detailed route no violation.

Routed layout
-------------

The flow's figures on the routed layout, after the routed repair: setup
+0.391 ns in func and capture at the slow corner, hold +0.099 ns at the fast
corner, no router violation and no antenna net.

.. image:: bmt_grade_1_3.png

The grade's routed layout, drawn by ``make runs-picture-grade`` from the
final DEF that the release run of make signoff on commit 118c2c3 built
(run record Release 1.3), byte for byte this record's (sha256 95a17058,
compared by hand before drawing). The SRAMs
stand at release 1.1's places; the placement of the standard cells is the
grade's own.

Worst paths at 8.000 ns after
-----------------------------

The sign-off command's record run on the grade's layout (below) gives
+0.306 ns in func and capture at the slow corner. The worst path is still
the estimator's product sum, now from ``u_estimator.reference_q[8]`` to
``u_estimator.real_sum[34]``, which the flow's repairs at 8.000 ns sized and
buffered::

    u_estimator.reference_q[8]/CLK          1.657
    u_estimator.real_sum[34]/D              8.747
    data required time                      9.054
    slack                                  +0.306

The reset recovery of capture mode, the worst group after the repair behind
the tree, no longer limits. Hold is +0.075 ns at the fast corner in func.

Sign-off
--------

``signoff run signoff/bmt_125.toml -j 8 --only`` (every check but drc)
``--record --out build/signoff_grade_record`` on commit af9140e's layout
wrote the rows named bmt_125 in runs/signoff.csv. It took 65 minutes 51
seconds beside a drc run and a CI rehearsal, and ended::

    PASS  frozen       4 of 4 items passed, 254 s
    PASS  slack        57 of 57 items passed, 2048 s
    PASS  rtl          7 of 7 items passed, 3941 s
            note: not a full proof: 483 of 21772 compare points rest on 20000 random cycles
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL bmt_125 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

The frozen check held ports, pins, pin order and outline against release
1.1's final DEF. The goals held the period (8.000 ns), release 1.1's die
area and the size (73,418 placed cells against a bound of 80,400, set from
release 1.2's 73,103 before the first run), with the bench's figures.
``make grade-checks`` passed on the same layout (clock trees, floorplan and
scan, the OCC, scan, X and latency checks at 8.000 ns, the OCC with routed
delays at both corners, ``scan_en`` timing, views and their read-back).

================================ ================= =================
figure                           release 1.2       grade
================================ ================= =================
est_clk period                   8.510 ns          8.000 ns
setup slack, slow corner         +0.365 ns         +0.306 ns
hold slack, every corner         +0.082 ns         +0.075 ns
cells after synthesis            63,211            63,211
placed cells                     73,103            73,418
cell area                        1,049,258 µm²     1,054,112 µm²
wire length                      3,299,983 µm      3,190,367 µm
est_clk insertion, skew          1.646, 0.205 ns   1.734, 0.230 ns
smp_clk insertion, skew          1.510, 0.169 ns   1.390, 0.294 ns
power on the workload            43.71 mW          44.32 mW
static drop, worst rail          0.066%            0.104%
verdict latency, est_clk cycles  253               189
mutants caught, own bench        86.7%, 85.0%      86.7%, 85.0%
================================ ================= =================

The release 1.2 column comes from its release run (run record Release 1.2)
and its clock figures from ``make eco-checks``. The grade's clock figures
come from ``make grade-checks``, the rest from the record run. Power rises
by 1.4% with the clock, and the drop stays far under its 3% limit.

DRC with the kit's extra rules
------------------------------

A drc run of its own, beside the record run, ran the kit's extra rules on
the grade's GDS::

    signoff run signoff/bmt_125.toml --only drc --out build/signoff_grade_drc
    PASS  drc          3 of 3 items passed, 7686 s
            note: density was not checked

It took 128 minutes 9 seconds. The deck item reads ``ran 862 KLayout
rules``, no shape of the database is missing from the GDS and no cell
differs. The SRAMs are the kit's black boxes, and the density rules were not
run, since the block has no fill.
