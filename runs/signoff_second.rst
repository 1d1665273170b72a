Second whole sign-off run
=========================

``make signoff`` ran on a clean clone of commit fb17742, whose layout is that
of commit 7fb09f9 (capture columns two halos apart, no global-route
overflow). It rebuilt the level from synthesis to GDS in about 8 minutes,
with a final DEF equal byte for byte to the one of ``make final`` in the
working tree, and then ran ``signoff run signoff/bmt.toml`` with all three
modes at the slow, typical and fast corners, followed by the project's own
checks.

================ ======== ==================================================
check            verdict  lines of the report
================ ======== ==================================================
lock             PASS     2 of 2 items
design           PASS     14 of 14 items
size             PASS     2 of 2; 60,527 logic cells, 6,464 registers
structure        PASS     6 of 6 items
equiv            PASS     6 of 6 items
crossings        PASS     12 of 12 items
bench            PASS     18 of 18 items
coverage         PASS     3 of 3; lines 98.4%, branches 97.9%
parasitics       PASS     3 of 3 items
electrical       PASS     28 of 28 items
slack            PASS     57 of 57 items
antenna          PASS     1 of 1 items
corners          PASS     15 of 15 items
placement        PASS     3 of 3; 57.2% of the core
grid             PASS     7 of 7 items
constrained      PASS     26 of 26 items
clocks           PASS     27 of 27 items
exceptions       PASS     3 of 3 items
sdc              PASS     32 of 32 items
routing          PASS     6 of 6; 0 router violations, 0 opens, 0 shorts
gatesim          PASS     24 of 24 items
macros           PASS     15 of 15 items
power            PASS     6 of 6 items
mutants          PASS     2 of 2; 27 of 30, control 19 of 20
lvs              PASS     12 of 12 items
ir               PASS     2 of 2 items
rtl              PASS     7 of 7 items
drc              FAIL     3 of 4; every deck without a marker, the stale
                          pending row bmt:drc failed (see below)
goals            PASS     9 of 9 items
record           ERROR    runs/signoff.csv had no row at that commit
faults           N/A      no [[fault]] is listed
================ ======== ==================================================

The last line was::

    SIGNOFF FAIL bmt (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

Both failures were of the configuration, not of the design. The DRC decks
found nothing, but signoff/pending still listed the unfinished DRC of the
first run, and a row under which nothing fails is itself a failure. The record
check had no runs/signoff.csv to compare with. Commit 25f2003 removes the row
and commits runs/signoff.csv, written by the command's ``--record`` on this
same layout. The make target then ran the project's checks, which all passed,
and ended with ``sign-off failed in: signoff``. The whole ``make signoff``
took 2 hours 24 minutes, most of it in the DRC decks.

Timing and power
----------------

The same layout, in the record run of the sign-off command (``--only
size,placement,routing,slack,clocks,electrical,power,ir,bench,coverage,mutants
--record``, which wrote runs/signoff.csv), gave these figures:

* Setup: +0.167 ns at the slow corner, the recovery of ``est_rst_n`` at
  ``u_capture.dout_q[87]`` in capture mode, where scan mode bypasses the
  reset synchronizer (+0.020 ns in the first run). The worst func setup path
  is +0.240 ns, inside the equalizer's multiply.
* Hold: +0.083 ns at the fast corner, from ``u_capture.macro_data_q[18]`` to
  the data input of ``u_capture.u_cb0``.
* Clocks: a port skew of 0.039 ns (est_clk), 0.026 ns (smp_clk) and
  0.006 ns (apb_clk) at the slow corner, and a clock-pin slew of 88 ps at the
  typical corner (limit 150 ps).
* Power on the workload: 43.2 mW (31.8 internal, 11.4 switching, 7.8 in the
  clock trees).
* Static drop: 0.063% on VDD and 0.067% on VSS, at the 216 and 224 feed
  points where the TopMetal1 stripes cross the chip's assumed TopMetal2
  straps (integration notes).

``make check-clocks`` on the final layout:

========= ========= ========== ============= ==========
mode      domain    clock      insertion     skew
========= ========= ========== ============= ==========
func      est_clk   est_clk    1.653 ns      0.203 ns
func      smp_clk   smp_clk    1.559 ns      0.231 ns
capture   est_clk   est_clk    1.653 ns      0.203 ns
capture   smp_clk   smp_clk    1.559 ns      0.231 ns
shift     est_clk   scan_clk   1.605 ns      0.145 ns
shift     smp_clk   scan_clk   1.635 ns      0.112 ns
========= ========= ========== ============= ==========

DRC
---

The GDS matched the database (no missing shape, no differing cell), and the
kit's 862 KLayout rules ran with no marker. Each deck's run time on one
thread:

============ =========== =========
deck         markers     seconds
============ =========== =========
front        0           376
back         0           306
wells        0           413
extra 0      0           5,010
extra 1      0           758
extra 2      0           813
extra 3      0           737
extra 4      0           7,628
extra 5      0           383
============ =========== =========

Extra deck 4 holds the latch-up rules LU.c and LU.c1, and extra deck 0 the
front-end rules; both run flat. The same decks also ended with no marker on
the layout of commit 05f1e59 (the old capture gap), where deck 4 took 8,476
seconds. The kit's density rules were not run (``[decks] density`` is off):
the block has no metal fill, which is left to the chip.

Project checks
--------------

``make signoff`` then ran ``make check-clocks`` (all figures within their
limits, table above), the floorplan and scan check on the final database
(the only miss is the listed scan chain balance, 19.4% against 15%), and the
netlist simulations on the final netlist::

    PASS occ: both OCCs, 96 capture requests
    PASS scan: 8 chains
    PASS xcheck: no control output unknown after reset
    PASS latency-check

The workload on the final netlist gave a trigger latency of 9 smp_clk cycles
(minimum and maximum) and a verdict latency of 201 est_clk cycles at most,
as on the RTL.
