OCC pulses on the routed layout
===============================

Both OCCs were simulated on the final netlist of the layout built from commit
f587dbd (build/flow/5_final.v), with the cell and wire delays of that layout
written as SDF at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners.
The SDF is written by flow/sdf.tcl, one session a corner, from the corner's
Liberty files and the extracted parasitics of the final stage. The run is
``make occ-timed``, and ``make signoff`` runs it too. The team's simulator
reads the SDF with the cells' specify blocks kept (tools/ names the command),
so no other simulator was needed.

The testbench is the OCC netlist test with the delays annotated: 2 µs of
functional mode, 20 shift pulses, then 96 capture requests (the fall of
scan_en at 12 offsets over the scan_clk period, at 8 phases of the fast
clocks), and functional mode again. A pulse is counted at the output of each
OCC's OR gate, which is the root of the domain's tree. With delays, a pulse's
high time is judged within 0.4 ns of half the period, because the OR gate's
rise and fall delays differ.

Results
-------

============ ========= ================ =============== ======================= ===========
OCC          corner    capture requests fast pulses     shift pulses in shift   verdict
============ ========= ================ =============== ======================= ===========
u_occ_est    slow      96               2 each          20, no fast pulse       pass
u_occ_smp    slow      96               2 each          20, no fast pulse       pass
u_occ_est    fast      96               2 each          20, no fast pulse       pass
u_occ_smp    fast      96               2 each          20, no fast pulse       pass
============ ========= ================ =============== ======================= ===========

Every request also gave 6 shift pulses around its two fast pulses, as the
sequence asks, the two fast pulses came one fast period apart, and no
truncated pulse or X was seen at either handover. In functional mode each
OCC gave one output pulse for each cycle of its clock (235 est and 225 smp
pulses in 2 µs).

The narrowest phases at the OCC output, over the whole run:

============ ========= =========== =========== ========== ===============
OCC          corner    high (ns)   low (ns)    period     narrowest/half
============ ========= =========== =========== ========== ===============
u_occ_est    slow      4.301       4.209       8.510      98.9%
u_occ_smp    slow      4.488       4.400       8.888      99.0%
u_occ_est    fast      4.272       4.238       8.510      99.6%
u_occ_smp    fast      4.460       4.428       8.888      99.6%
============ ========= =========== =========== ========== ===============

The simulation printed::

    narrowest u_occ_est high 4.301 ns low 4.209 ns period 8.510 ns
    narrowest u_occ_smp high 4.488 ns low 4.400 ns period 8.888 ns
    PASS occ: both OCCs, 96 capture requests

at the slow corner, and at the fast one::

    narrowest u_occ_est high 4.272 ns low 4.238 ns period 8.510 ns
    narrowest u_occ_smp high 4.460 ns low 4.428 ns period 8.888 ns
    PASS occ: both OCCs, 96 capture requests

The first synchronizer stage
----------------------------

The first fast-corner run failed. At one capture request (scan_en low 10 ns
after the scan_clk rise, phase step 2) the setup check of
``u_occ_est.u_capture_sync.stage1_q`` fired, the cell model set the flop to
X, and the X passed through the second stage to the fast clock gate, so
the est clock was X for 14 cycles. That stage takes the scan_clk flop's
output at any phase of the fast clock by design, and a real flop resolves to
0 or 1, which the second stage then holds. The timed check therefore drops
the data setup and hold checks of the two OCCs' first stages from its copy of
the SDF (8 checks, counted by the script), and the run passes. The request
that failed is resolved either one cycle early or late, which the phase
sweep covers in both directions.

The check fails on a bad input: ``make occ-timed-bad`` ties the est OCC's
request edge detector to 0 in the final netlist and runs it with the slow
delays. It reported 12 or 13 fast pulses for each request and short low
times, and ended with ``PASS occ-timed-bad: the check failed on every known
fault``.

What was not checked
--------------------

Timing checks outside the OCCs still fire in the whole-block run: 383 at the
slow corner and 137 at the fast one, on APB, capture-buffer and equalizer
flops. The testbench ties apb_clk low and moves scan_en at any phase of the
fast clocks, which a tester would not do, and these flops' values are not
judged here. None of them is in an OCC. The shift and capture timing of those
paths is covered by static timing in the shift and capture modes, not by this
run. The SDF holds one extraction corner (the kit's rules have only the
nominal one), with each corner's cell delays.
