Third whole sign-off run
========================

``make signoff`` ran on a clone of commit 25f2003, which removes the stale
DRC open item and commits runs/signoff.csv; its flow inputs are those of
commit 7fb09f9. The flow database was copied from the working tree, whose
final DEF is equal byte for byte to the clean rebuild of the second whole
run, so make redid only the GDS merge. The whole target took 1 hour 56
minutes and ended with ``sign-off and the project's checks passed``.

The sign-off command's last line was::

    SIGNOFF PASS bmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

================ ======== ==================================================
check            verdict  lines of the report
================ ======== ==================================================
lock             PASS     2 of 2 items
design           PASS     14 of 14 items
size             PASS     2 of 2 items
structure        PASS     6 of 6 items
equiv            PASS     6 of 6 items
grid             PASS     7 of 7 items
placement        PASS     3 of 3 items
antenna          PASS     1 of 1 items
bench            PASS     18 of 18 items
crossings        PASS     12 of 12 items
coverage         PASS     3 of 3 items
parasitics       PASS     3 of 3 items
electrical       PASS     28 of 28 items
slack            PASS     57 of 57 items
corners          PASS     15 of 15 items
routing          PASS     6 of 6 items
macros           PASS     15 of 15 items
constrained      PASS     26 of 26 items
clocks           PASS     27 of 27 items
exceptions       PASS     3 of 3 items
sdc              PASS     32 of 32 items
gatesim          PASS     24 of 24 items
mutants          PASS     2 of 2 items
power            PASS     6 of 6 items
lvs              PASS     12 of 12 items
ir               PASS     2 of 2 items
rtl              PASS     7 of 7 items
drc              PASS     3 of 3 items; 862 rules, extra decks included
goals            PASS     9 of 9 items
record           PASS     23 of 23 items
levels           N/A      no hardened block
faults           N/A      no [[fault]] is listed
frozen, rebuilt  N/A      nothing frozen, no rebuilt view
================ ======== ==================================================

Its figures equal the recorded ones: setup +0.167 ns, hold +0.083 ns,
43.2 mW, 60,527 logic cells and 2,961,573 um of wire. Every DRC deck ended
with no marker; the slowest were extra deck 4 (latch-up, 6,450 s) and extra
deck 0 (front end, 4,574 s), each on one thread. The kit's density rules were
not run, since the block has no metal fill.

The project's checks that followed all passed: clock insertion and skew in
every mode (the table of the second whole run, unchanged), the OCC pulses,
the scan shift through all eight chains, the four-state reset state and the
workload latencies on the final netlist (trigger 9, verdict 201 at most). The
floorplan and scan check passed with its one listed open item, the scan chain
balance (19.4% above the mean against 15%).
