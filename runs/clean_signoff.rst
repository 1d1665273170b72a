Clean-checkout sign-off
=======================

This run rebuilds the layout of commit dfa1975 from a fresh clone with an
empty build folder and no database copied in, and signs it off. It ran in
three steps in the same clone, because the sign-off command refuses to renew
its record in a release run.

1. ``make signoff SIGNOFF_FLAGS="--release --record"`` on commit dfa1975,
   started at 17:33:17. The flow took 7 minutes 49 seconds from the empty
   folder to the GDS (four threads up to detailed placement, eight from the
   clock tree). Its DEF and synthesized netlist are byte for byte those of
   the working build of the same commit. The sign-off command stopped at
   once::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The project's own checks then ran. The clock, floorplan, OCC, scan,
   X and latency checks and the view read-back passed, and ``make occ-timed``
   failed at the slow corner on requests with ``scan_en`` falling 0.5 ns after
   the scan_clk rise. The run record Closure of the revised RTL gives the
   cause; the specification now gives scan_en a window of 5 to 20 ns after a
   rise, and the bench sweeps it (commit 7046a2b). The whole make took
   9 minutes 27 seconds.

2. ``signoff run signoff/bmt.toml --only size,placement,routing,slack,clocks,electrical,power,ir,bench,coverage,mutants --record``
   on the same build, which renewed runs/signoff.csv (commit e5780a8) in
   20 minutes 54 seconds. Every check passed.

3. ``git pull`` to commit e5780a8, whose changes after dfa1975 touch no input
   of the layout, and ``make signoff SIGNOFF_FLAGS=--release``. Every stage
   of the flow was found up to date by its content stamp, so the layout is
   the one that step 1 built.

   The sign-off command passed every check but its record::

       FAIL  record       21 of 23 items passed, 0 s
               fail excepted_endpoints: 32008, recorded as 31452 (within 0.02)
               fail max_delays_ns: 141.46, recorded as 77.398 (within 1.55)

   Both figures come from the constraint checks, which the record run of
   step 2 had left out, so runs/signoff.csv still held those of the frozen
   layout. The sum of the max delays grew because each reset bound now adds
   the mean clock arrival. The project's checks in the same make all passed,
   ``make occ-timed`` included. The make took 38 minutes.

4. ``signoff run signoff/bmt.toml --only sdc,exceptions,constrained --record``
   (4 minutes, all passed) renewed those figures (commit 1a38a27).

5. ``git pull`` to commit 1a38a27 and ``make signoff SIGNOFF_FLAGS=--release``
   again, with every stage of the flow up to date. It started at 19:16 and
   the sign-off command ended after 33 minutes with::

       PASS  record       23 of 23 items passed, 0 s
       SIGNOFF PASS bmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

   The project's checks that follow in the same make passed as well, and
   the make ended with ``sign-off and the project's checks passed`` after
   34 minutes 40 seconds. Every figure equals that of step 3. This is the
   sign-off of release 1.0.

The wall time from the empty folder to the GDS was 7 minutes 49 seconds, and
each release run of the sign-off command took 33 to 38 minutes on this
machine with the other work beside it. Release 1.0's figures in the Release
notes come from these runs.

Results of the release runs
---------------------------

Steps 3 and 5 gave the same figures, and in step 3 all checks but the
record passed. The release skips the kit's extra DRC
rules on a design of over 10,000 cells, and density was not checked.

============= ========= =====================================================
check         result    figure
============= ========= =====================================================
slack         57 of 57  setup +0.261 ns, hold +0.077 ns
electrical    28 of 28
clocks        27 of 27
drc           3 of 3    590 KLayout rules, the SRAMs as black boxes
lvs           12 of 12
antenna       1 of 1    0 nets
equiv         6 of 6    routed against synthesized netlist, with scan_en 0
rtl           7 of 7    479 of 21,772 compare points on 20,000 random cycles
gatesim       24 of 24
ir            2 of 2    VDD 0.085% (1.03 mV), VSS 0.125% (1.49 mV)
power         6 of 6    43.59 mW on the workload at the typical corner
mutants       2 of 2    86.7% of all, 80.0% of control
coverage      3 of 3    lines 98.5%, branches 98.0%
============= ========= =====================================================

The project's checks on the same netlist: clock trees and arrivals, the
floorplan and scan check, the OCC simulation without delays and with the
routed delays of both corners (narrowest phases 4.301 and 4.209 ns est,
4.493 and 4.395 ns smp at the slow corner), the scan shift, X and latency
simulations, and the view read-back (largest difference 4 ps slow, 3 ps
typical and fast, against 50 ps), all passed.
