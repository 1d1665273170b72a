First whole sign-off run
========================

``signoff run signoff/bmt.toml`` ran on the routed layout of commit aebe571
(RTL of cd1a5ec, ``make final`` in build/flow), with all three modes at the
slow, typical and fast corners. ``make final`` from a clean clone gave the
same final DEF, byte for byte, in 7 minutes 52 seconds.

================ ======== ==================================================
check            verdict  lines of the report
================ ======== ==================================================
lock             PASS     2 of 2 items
design           PASS     14 of 14 items
size             PASS     2 of 2 items
structure        PASS     6 of 6 items
bench            PASS     18 of 18 items
equiv            PASS     6 of 6 items
rtl              PASS     7 of 7; 736 of 21,394 points rest on random cycles
crossings        FAIL     1,991 unlisted in func, 9,011 in capture
gatesim          PASS     24 of 24 items
coverage         PASS     3 of 3 items
mutants          PASS     2 of 2; 26 of 30 by the main bench alone
placement        PASS     3 of 3 items
macros           PASS     15 of 15 items
grid             PASS     7 of 7 items
routing          PASS     6 of 6 items
antenna          PASS     1 of 1 items
power            PASS     6 of 6; 43.4 mW on the workload
ir               PASS     2 of 2; 0.07% on VDD, 0.06% on VSS
corners          PASS     15 of 15 items
parasitics       PASS     3 of 3 items
slack            PASS     57 of 57; setup +0.020 ns, hold +0.078 ns
clocks           PASS     27 of 27 items
electrical       PASS     28 of 28 items
sdc              PASS     32 of 32 items
constrained      PASS     26 of 26 items
exceptions       PASS     3 of 3 items
drc              not ended (see below)
================ ======== ==================================================

Crossings
---------

The only failure was that no crossing had a ``[[crossing]]`` entry yet. The
entries now in signoff/bmt.toml name the synchronizers, the reset scheme in
func mode, the held data that each handshake qualifies, and two cases taken on
their reason: the reset bypass of scan mode in capture, and the raw resets of
the OCCs' control flops, which act only in scan mode. With them,
``signoff run --only crossings`` passes 12 of 12 items in func and capture.
Shift mode only shifts chains and is not searched.

Timing and clocks
-----------------

The tightest setup path is in capture mode (+0.020 ns), where scan mode
bypasses the est reset synchronizer and est_rst_n reaches every est flop
after its 50% input delay, so the margin is thin. The clocks check reads a
latency of 1.774 ns, a skew of 0.256 ns, a port skew of 0.137 ns and a
clock-pin slew of 89 ps at the typical corner; ``make check-clocks`` gives
1.816 ns and 0.214 ns for est_clk and 1.455 ns and 0.292 ns for smp_clk at the
slow corner, against 2.7 ns and 0.6 ns.

The static drop was computed at the feed points where the TopMetal1 stripes
cross the chip's assumed TopMetal2 straps (the integration notes give their
positions), 216 for VDD and 224 for VSS.

DRC
---

The kit's decks front, back and wells and the extra rule decks 1, 2, 3 and 5
ended with no marker. Extra decks 0 and 4, each on one thread, were still
running after 77 minutes, and the run was stopped there, so DRC has no
verdict and stands in signoff/pending. The run also did not reach its goals,
record and faults checks.
