Functional ECO of the z_k rounding
==================================

Release 1.2 rounds the derotated z_k of the frequency pass to nearest, with
halves up, where the frozen design floors it (run record Rounding of z_k for
weak bursts). ``make eco`` builds it as a functional ECO on the frozen
design's final database ``build/flow/5_final.odb``, which is the last routed
stage (``make final`` writes it from ``4_5_eco.odb`` without a change). The
frozen RTL, scripts and database stay as they are.

Steps of make eco
-----------------

1. ``make eco-source`` writes the patched copy, and the frozen synthesis
   script builds it into ``build/eco/flow/1_synth.v``, the equivalence
   reference of the ECO. It has 63,219 cells against 62,873, because
   synthesis builds much of the design anew after the small change.
2. The equivalence checker compares the two synthesized netlists with the
   registers paired by name. 72 next states differ, all of
   ``u_estimator.derotated_i_q``, ``derotated_q_q``, ``previous_i_q`` and
   ``previous_q_q`` (2.5 s).
3. ``flow/eco_cones.py`` works on the netlist of the final database. It
   simulates both netlists with 6,144 random patterns, and for each register
   it looks for a leaf of its old cone that a net of the new logic can stand
   in for. For 64 registers the bit of ``real_sum`` or ``imaginary_sum`` that
   the old cone reads is replaced by the rounded bit, so only the two
   incrementers are new and 64 gate pins move. The other 8
   (``derotated_i_q[0:1]``, ``previous_i_q[0:5]``) take a copy of their new
   cone, because the gate that reads the sum bit also feeds a register that
   wants another net. The new cones join the layout's nets where these are
   equal by structure (drive strength, buffers, double inverters and input
   order set aside) or by their signatures.
4. The checker then proves the patched final netlist equal to the new
   synthesis, register by register with ``scan_en`` low. Where it finds a
   register wrong, the leaf values of its counterexample join the patterns
   and the script builds the patch again. A register that fails a second
   time takes a copy of its cone that meets the layout by structure alone.
5. ``flow/eco_functional.tcl`` reads the patch into the final database,
   removes the gates that drive nothing once the registers read the new
   logic, and places each new cell at the middle of the pins that it joins.
   It buffers the nets that the new loads take past their limits
   (``repair_design``) while every start cell is held as dont-touch, so that
   no start cell changes size. Every start cell is then locked while the
   detailed placer legalizes the new cells, so none moves. The wires of the
   touched nets are removed, and an incremental global route and the detailed
   router lay them again. A round of timing repair and a round of antenna
   repair follow only where the extracted layout needs them (it needed
   neither). The fill goes back into the rows.
6. ``flow/final.tcl`` writes the final database, DEF, both netlists and the
   SPEF into ``build/eco/flow``, and the GDS is merged as for the frozen
   design. The target then checks that the checksums of
   ``build/flow/5_final*`` are those from before the run.

Run
---

``make eco`` on commit c40ce0a, on the copy of the release 1.0 build (layout
of commit dfa1975), took 4 minutes::

    eco_cones: 72 registers take a new net in place of one leaf of their old cone, 52 new nets in all
    eco_cones: 64 gate pins move to new nets; 8 registers take a copy of their new cone
    eco_cones: 152 new cells on 152 new nets, 64 gate pins moved, 8 registers on a copy of their new cone
    eco_cones: the proof fails at 1 registers: u_estimator.derotated_i_q[1]$_DFFE_PP0P_
    eco_cones: attempt 2: 1 counterexamples among the patterns, 0 registers joined by structure alone
    eco_cones: the proof fails at 1 registers: u_estimator.derotated_i_q[0]$_DFFE_PP0P_
    eco_cones: attempt 3: 2 counterexamples among the patterns, 0 registers joined by structure alone
    eco_cones: the patched layout netlist equals the changed netlist; 155 new cells, 64 gate pins moved
    eco: 170 cells added, 13 removed, 0 resized, 72 pins moved, 277 nets rerouted, 0 router violations, 0 antenna nets
    the frozen build is unchanged: 6 files of build/flow checked

The 155 cells of the patch are 43 o21ai, 26 nand2, 17 inv, 16 a22oi, 13
nor2, 9 a21oi, 8 xnor2, 6 xor2, 6 a221oi and 11 others. The repair added 15
buffers on 9 nets, for 9 fanout, 2 slew and 2 capacitance violations. The 13
removed cells are six a221oi, three o21ai, an a22oi, a nand2b, an inverter
and a repair buffer of the old cones. Cell area grew from 1,896,905 to
1,898,304 µm². Two runs of the same inputs wrote the same patch and the same
DEF byte for byte.

The sign-off command ran with
``--only frozen,equiv,slack,electrical,placement,routing,antenna,structure,size,goals,macros,grid,parasitics,corners,clocks,crossings,sdc,constrained,exceptions``
(``build/signoff_eco_try``, 7 minutes). Every check passed but goals, which
has no bench figures in such a run, and whose five ECO goals passed. The
frozen layout's slack comes from ``signoff run signoff/bmt.toml --only
slack,electrical`` on the same build.

======================================== ================ ================
figure                                   frozen           ECO
======================================== ================ ================
setup, func and capture, slow corner     +0.2608 ns       +0.1759 ns
setup, func, fast corner                 +2.3681 ns       +2.3680 ns
hold, func and capture, slow corner      +0.2647 ns       +0.2647 ns
hold, every mode, fast corner            +0.0769 ns       +0.0763 ns
electrical rules                         28 of 28         28 of 28
cells added, removed, resized, moved     n/a              170, 13, 0, 0
nets rerouted (sign-off's count)         n/a              385
router violations, antenna nets          0, 0             0, 0
equivalence with the new synthesis       n/a              6,592 registers,
                                                          127 outputs,
                                                          1,868 macro pins
======================================== ================ ================

The worst setup path moved to the estimator's multiplier,
``u_estimator.derotated_q_q[11]`` to ``u_estimator.real_sum[31]``, whose
register output now also drives new cells. It keeps 0.176 ns, so the script
repaired nothing. The frozen check reads::

    PASS  frozen       7 of 7 items passed, 171 s
            note: placement: frozen.except allows 13 changes

with no change to ports, pins, pin order, outline or clock tree, and the 13
exceptions are the cells that the script removed. It writes them to
``build/eco/flow/frozen_except.toml``, which ``signoff/bmt_eco.toml``
includes, so that the list follows the database the ECO starts from.

The proof is seen to fail on a bad input: with ``previous_q_q[17]`` left out
of the list of registers that differ, it found that register wrong and the
script stopped with exit code 1.

On a release 1.1 layout
-----------------------

The same steps ran by hand on a copy of a release 1.1 build with fixed pins
(final DEF sha256 c9d2558a, the layout of the release 1.1 record run), with
the ECO's synthesis of this run. Its frozen synthesis is byte for byte the
one of release 1.0, and the comparison again found the 72 registers. The
patch again proved in three attempts with 155 cells, and the layout script
reported::

    eco: 170 cells added, 12 removed, 0 resized, 72 pins moved, 289 nets rerouted, 0 router violations, 0 antenna nets

A copy of ``signoff/bmt_eco.toml`` with the paths of that build ran
``--only frozen,equiv,slack,electrical,placement,routing,antenna,goals``. All
passed but goals (no bench figures): 170 cells added, 12 removed, none
moved or sized, 374 nets rerouted. Setup came to +0.365 ns against the
release 1.1 record's +0.402 ns, and hold stayed at +0.082 ns.

Attempts on the way
-------------------

A structural comparison of the two synthesized netlists found 5,874 of
21,791 endpoints changed, and 5,023 once drive strength, buffers, double
inverters and input order were set aside. So the registers that change are
found by the equivalence checker instead.

A copy of the 72 new cones that joins the layout by structure alone took 415
gates, because synthesis had rebuilt the rotated angle and the load
conditions of the fine sum as well. Joints by signature cut that to 248, and
the substitution of one leaf to 152.

The first proof of the patch failed on 18 registers. The structural key took
the A0 and A1 pins of a multiplexer for interchangeable. Now only the AND-OR
cells have interchangeable pin groups.

In later runs the proof failed on ``derotated_i_q[1]``: a net matched by
signature differs from the layout's only where the fine sum loads
(``state_q`` ROTATE with ``step_q`` 15 and ``phase_pass_q`` low), which no
random pattern reached. Copying that register's cone with structural joints
cost 37 cells (189 in all). A filter on nets that are rarely 1 or rarely 0
did not help and was dropped. The counterexamples of the proof, fed back as
patterns, settled it in two more attempts with 155 cells.

The proof with free registers (``mode: replace``) ended INCONCLUSIVE after 4.5
minutes, and with paired registers it found no partner for the scan lock-up
latch. The proof's copy of the final netlist now has the latch as a buffer,
which no path tells apart with ``scan_en`` low, and it passes in 2.4 s.

The first layout left fanout violations (up to 16 loads against 8) on layout
nets that the new cells read. ``repair_design`` now runs before
legalization. With ``-match_cell_footprint`` it still sized up two or three
start drivers, and one of them, ``_080514_`` (and4_1 to and4_2), no longer
fitted and was moved 4.3 µm by the legalizer, so frozen placement and the
goal cells_moved failed. The start cells are now dont-touch during the
repairs.

The first sign-off run failed frozen placement on the 12 removed cells of
that run's patch, before the list of exceptions existed.

Two runs of the same inputs gave 171 and 155 new cells, since the cone script
walked sets in an order that changes with each Python process. It now walks
them in name order.

Decks, netlist runs and the rest
--------------------------------

Three more runs of the sign-off command on commit c40ce0a judged the same ECO
layout, each with its own folder:

=============================== ============================================= ===========
checks                          result                                        time
=============================== ============================================= ===========
drc, lvs                        PASS, 862 KLayout rules with no marker; LVS   131 minutes
                                compared 437,455 instances, 72,352 nets and
                                238 ports with no fault
rtl, gatesim                    PASS; the bench passes on the synthesized and 13 minutes
                                the final netlist from three random starts
                                and from all ones, the ``cases`` run with
                                the expected results of release 1.2 included
power, ir                       PASS, 43.6 mW on the workload as on release   18 minutes
                                1.0; drop 0.085% on VDD and 0.125% on VSS
=============================== ============================================= ===========

The rtl check proves 6,116 of 6,595 next states, and 479 rest on 64 random
runs of 20,000 cycles without a difference, as on release 1.0. DRC did not
check density, since the block has no metal fill.

On release 1.1's routed database
--------------------------------

``make eco`` ran on commit d47b8e6 in the clean clone whose build is
release 1.1 (layout inputs of commit 966f152, run record Release 1.1). It
took 5 minutes 30 seconds beside a CI rehearsal. The frozen synthesis is
the same netlist as release 1.0's, the comparison again found the 72
registers, and the patch again proved with 155 cells after the
counterexamples of the first attempt::

    eco: 170 cells added, 12 removed, 0 resized, 72 pins moved, 289 nets rerouted, 0 router violations, 0 antenna nets
    the frozen build is unchanged: 6 files of build/flow checked

The flow's own figures after the ECO were setup +0.453 ns and hold
+0.110 ns (fast), as on the frozen layout. ``signoff run
signoff/bmt_eco.toml -j 6 --only
frozen,equiv,slack,electrical,placement,routing,antenna,structure,size,macros,grid,parasitics,corners,clocks,crossings,sdc,constrained,exceptions``
passed all 18 checks in 11 minutes 48 seconds::

    PASS  frozen       7 of 7 items passed, 150 s
            note: placement: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  slack        57 of 57 items passed, 313 s

with no change to ports, pins, pin order, outline, clock tree or the
placement of any start cell, and these figures:

================================ =============== ===============
figure                           release 1.1     ECO on 1.1
================================ =============== ===============
setup, slow corner               +0.402 ns       +0.365 ns
hold, every corner               +0.082 ns       +0.082 ns
cells added, removed, moved      n/a             170, 12, 0
cells resized                    n/a             0
nets rerouted (sign-off's count) n/a             374
synthesized cells                62,865          63,211
cell area                        1,047,870 µm²   1,049,300 µm²
================================ =============== ===============

Project checks and the weak burst's goals
-----------------------------------------

Release 1.1's build (layout inputs of commit 966f152, final DEF sha256
c9d2558a) was copied into the working tree, and ``make eco`` on commit
ef81c77 rebuilt the ECO on it in 1 minute 39 seconds (the ECO's synthesis
was up to date), with the same result as above: 170 cells added, 12 removed,
72 pins moved, 289 nets rerouted, and the frozen build unchanged.

``make eco-checks`` (commit deec173) then ran the project's checks on the
ECO layout, with the patched copy's scripts, bench and cases, in 2 minutes
20 seconds. All passed: the clock trees (est_clk 1.646 ns insertion and
0.205 ns skew, smp_clk 1.510 and 0.169 ns, in func at the slow corner), the
clock arrivals, the floorplan and scan check (236 pins at their positions,
8 chains of 885/886/885/886/748/749/749/749 flops, one latched crossing), the
OCC simulation without delays and with the routed delays of both corners
(two pulses in each of the 96 capture requests of each OCC), the scan shift
through all eight chains, the X check, the latency run of the workload on
the final netlist with the release 1.2 cases, the timing of ``scan_en`` in
shift (window at the pin 1.428 to 21.578 ns slow and 0.641 to 20.709 ns
fast, as on release 1.1), and the views with their read-back (largest
difference from flat timing 3 ps at the fast corner). ``make
latency-check-bad`` with the ECO's settings failed on every tightened goal,
as it should. ``make project-checks`` on release 1.1's layout passed too, and
``make eco-views-compare`` compared the two layouts' Liberty port figures:

::

    slow: 422 figures, 196 differ, largest 0.43 ps, 0 non-numeric figures differ
    typ: 422 figures, 173 differ, largest 0.26 ps, 0 non-numeric figures differ
    fast: 422 figures, 158 differ, largest 0.15 ps, 0 non-numeric figures differ

The clock arrivals differ from release 1.1's by 2 ps at most.

The ECO's bench prints the EVM field and verdict of the weak burst of
frequency_offset, and signoff/bmt_eco.toml holds them as goals. On the
patched copy (``signoff run signoff/bmt_eco.toml -D
frozen_except=eco/no_layout.toml --only lock,design,bench``, 4 minutes 39
seconds) the bench passed 18 of 18 items with ``bench_weak_burst_evm=274``
(3.34%) and ``bench_weak_burst_verdict=1``. On a copy with only the bench
patch, that is the RTL and cases of release 1.1, the bench passed and the
goals failed::

    PASS  bench        18 of 18 items passed, 315 s
            fail bench_weak_burst_evm: 935 (at most 819)
            fail bench_weak_burst_verdict: 0 (at least 1)

The sign-off of the ECO's layout, the record of its figures, its drc run
with the kit's extra rules and the release run of ``make signoff`` are in
the run record Release 1.2.
