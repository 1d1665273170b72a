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
   synthesis, register by register with ``scan_en`` low. A register that
   fails is copied again with joints by structure alone.
5. ``flow/eco_functional.tcl`` reads the patch into the final database,
   removes the gates that drive nothing once the registers read the new
   logic, places each new cell at the middle of the pins that it joins, and
   buffers the nets that the new loads take past their fanout limit of 8
   (``repair_design -match_cell_footprint``). Every start cell is locked
   while the detailed placer legalizes the new cells, so none moves. The
   wires of the touched nets are removed, and an incremental global route and
   the detailed router lay them again. A round of timing repair and a round
   of antenna repair follow only where the extracted layout needs them (it
   needed neither). The fill goes back into the rows.
6. ``flow/final.tcl`` writes the final database, DEF, both netlists and the
   SPEF into ``build/eco/flow``, and the GDS is merged as for the frozen
   design. The target then checks that the checksums of
   ``build/flow/5_final*`` are those from before the run.

Run
---

``make eco`` on commit b9f2514, on the copy of the release 1.0 build (layout
of commit dfa1975), took 3 minutes 45 seconds::

    eco_cones: 72 registers take a new net in place of one leaf of their old cone, 52 new nets in all
    eco_cones: 64 gate pins move to new nets; 8 registers take a copy of their new cone
    eco_cones: 152 new cells on 152 new nets, 64 gate pins moved, 8 registers on a copy of their new cone
    eco_cones: the proof fails at 1 registers: u_estimator.derotated_i_q[1]$_DFFE_PP0P_
    eco_cones: attempt 2: 1 registers take a copy of their cone, joined to the layout by structure alone
    eco_cones: 189 new cells on 189 new nets, 64 gate pins moved, 8 registers on a copy of their new cone
    eco_cones: the patched layout netlist equals the changed netlist; 189 new cells, 64 gate pins moved
    eco: 205 cells added, 11 removed, 2 resized, 72 pins moved, 331 nets rerouted, 0 router violations, 0 antenna nets
    the frozen build is unchanged: 6 files of build/flow checked

The 189 cells of the patch are 45 o21ai, 31 nand2, 25 inv, 19 a22oi, 16
nor2, 10 a21oi, 9 xnor2, 7 xor2, 7 a221oi and 20 others. The repair added 16
buffers and sized two drivers up (``_059496_`` and ``rebuffer3801``, both
inverters, on the same footprint). The 11 removed cells are six a221oi, two
o21ai, an a22oi, an inverter and a repair buffer of the old cones. Cell area
grew from 1,896,905 to 1,898,618 µm².

The sign-off command ran with
``--only frozen,equiv,slack,electrical,placement,routing,antenna,structure,size,goals,macros,grid,parasitics,corners,clocks,crossings,sdc,constrained,exceptions``
(``build/signoff_eco_try``, 10.6 minutes). Every check passed but goals,
which has no bench figures in such a run. Its five ECO goals passed. The
frozen layout's slack comes from ``signoff run signoff/bmt.toml --only
slack,electrical`` on the same build.

======================================== ================ ================
figure                                   frozen           ECO
======================================== ================ ================
setup, func and capture, slow corner     +0.2608 ns       +0.1617 ns
setup, func, fast corner                 +2.3681 ns       +2.3680 ns
hold, func and capture, slow corner      +0.2647 ns       +0.2647 ns
hold, every mode, fast corner            +0.0769 ns       +0.0765 ns
electrical rules                         28 of 28         28 of 28
cells added, removed, resized, moved     n/a              205, 11, 2, 0
nets rerouted (sign-off's count)         n/a              450
router violations, antenna nets          0, 0             0, 0
equivalence with the new synthesis       n/a              6,592 registers,
                                                          127 outputs,
                                                          1,868 macro pins
======================================== ================ ================

The worst setup path moved to the estimator's multiplier,
``u_estimator.derotated_q_q[7]`` to ``u_estimator.real_sum[31]``, whose
register output now also drives new cells and a fanout buffer. It keeps
0.162 ns, so the script repaired nothing. The frozen check reads::

    PASS  frozen       7 of 7 items passed, 228 s
            note: placement: frozen.except allows 11 changes

with no change to ports, pins, pin order, outline or clock tree, and the
eleven exceptions are the cells that the script removed. It writes them to
``build/eco/flow/frozen_except.toml``, which ``signoff/bmt_eco.toml``
includes, so that the list follows the database the ECO starts from.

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
the A0 and A1 pins of a multiplexer for interchangeable. Each AND-OR cell now
alone has interchangeable pin groups. In the final run the proof fails on
``derotated_i_q[1]``: a net matched by signature differs from the layout's
only where the fine sum loads (``state_q`` ROTATE with ``step_q`` 15 and
``phase_pass_q`` low), which no random pattern reached. Its copy with
structural joints costs 37 cells. A filter on nets that are rarely 1 or
rarely 0 did not help and was dropped.

The proof with free registers (``mode: replace``) ended INCONCLUSIVE after 4.5
minutes, and with paired registers it found no partner for the scan lock-up
latch. The proof's copy of the final netlist now has the latch as a buffer,
which no path tells apart with ``scan_en`` low, and it passes in 2.4 s.

The first layout left 8 fanout violations (up to 16 loads against 8) on
layout nets that the new cells read, and 2 slew and 2 capacitance
violations. ``repair_design`` now runs before legalization.

The first sign-off run failed frozen placement on the 12 removed cells of
that run's patch, before the list of exceptions existed.

Two runs of the same inputs gave 171 and 155 new cells, since the cone script
walked sets in an order that changes with each Python process. It now
walks them in name order, and two runs gave the same patch byte for byte.

Not run
-------

The ECO has not been built on release 1.1's database, which does not exist
yet. DRC and LVS are in the record below when they end. The bench, the gate
simulation, the rtl check, power and drop have not run on the ECO layout;
the bench passed on the patched RTL (run record Rounding of z_k for weak
bursts).
