Release 1.1
===========

Release 1.1 signs off the layout with the fixed pins, the free ``scan_en``
in shift and the 15 µm band west of the SRAM column (layout inputs of commit
966f152). Its layout was rebuilt from a clean clone, and the sign-off command
ran three times on it, each with its own folder: a drc run with the kit's
extra rules, a run that renewed runs/signoff.csv, and the release run of
``make signoff``.

Layout from a clean clone
-------------------------

A fresh clone of commit f503720 (layout inputs equal to those of 966f152)
with an empty build folder ran ``make final`` at the Makefile's thread
counts. It took 8 minutes 53 seconds from the empty folder to the GDS, and
its final DEF and synthesized netlist are byte for byte those of the working
build of commit 966f152.

Record run
----------

``signoff run signoff/bmt.toml -j 8 --only`` (every check but drc)
``--record --out build/signoff_record`` renewed runs/signoff.csv (commit
ef3de7e). The first attempt was killed by the kernel's out-of-memory killer
after 26 minutes, while it ran beside the drc run, a CI rehearsal and an ECO
trial on the same machine::

    Out of memory: Killed process 21414 (python3) total-vm:11783688kB, anon-rss:5428248kB

The second attempt, with eight cores and without the CI rehearsal beside
it, passed every check in 70 minutes 13 seconds, most of it in the rtl
check's proofs (4,202 s)::

    PASS  mutants      2 of 2 items passed, 2549 s
    PASS  rtl          7 of 7 items passed, 4202 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL bmt (not signed off): 28 passed; not applicable: record; not run: frozen, drc, rebuilt, levels, faults

Its figures against those of release 1.0:

==================== ============== ==============
figure               release 1.0    release 1.1
==================== ============== ==============
setup slack          +0.261 ns      +0.402 ns
hold slack           +0.077 ns      +0.082 ns
power                43.59 mW       43.69 mW
cell area            1,035,890 µm²  1,047,870 µm²
wire length          3,237,670 µm   3,286,630 µm
timed endpoints      47,619         54,164
exceptions           25             24
==================== ============== ==============

The timed endpoints grew by the pins that ``scan_en`` now reaches in shift,
and the exceptions fell by its case analysis there.

The kit's extra DRC rules
-------------------------

A release run leaves out the kit's extra DRC rules on a design of over
10,000 cells, so they ran on the same layout in a drc run of their own,
started beside the record run at 01:36 with the configuration's patience of
4::

    signoff run signoff/bmt.toml --only drc --out build/signoff_drc

It passed after 141 minutes 42 seconds (8,499 s in the check), with no
marker in the main decks, the wells deck or any of the six extra decks::

    PASS  drc          3 of 3 items passed, 8499 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``, against 590 in a release run.
The slowest deck, extra deck 4, took 7,955 s and 2.2 GB. The SRAMs are the
kit's black boxes and are not checked inside, and the density rules were not
run, since the block has no fill.

Release run
-----------

``git pull`` brought the clone to commit ef3de7e, whose changes after
f503720 touch no input of the layout, so every stage of the flow was up to
date by its content stamps. The first ``make signoff
SIGNOFF_FLAGS=--release`` was killed by the out-of-memory killer after 12
minutes, while the drc run and an ECO trial with its own extra decks shared
the machine::

    PASS  grid         7 of 7 items passed, 409 s
    Killed

The project's checks that followed in the same make all passed. The second
run, ``make signoff SIGNOFF_FLAGS="--release -j 6"``, started at 03:58 and
ended after 68 minutes 36 seconds with::

    PASS  mutants      2 of 2 items passed, 2692 s
    PASS  rtl          7 of 7 items passed, 4010 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ...
    sign-off and the project's checks passed

This is the sign-off of release 1.1. Every figure of the record check equals
that of the record run. The release run's mutants are those of the design's
own bench, 86.7% of all (26 of 30) and 85.0% of control logic (17 of 20),
which is what binds at a release; with the extra bench the record run caught
90% and 90%. Line and branch coverage are 99.4% and 99.1%, the static drop
0.061% (VDD) and 0.066% (VSS), and 482 of 21,772 RTL compare points rest on
20,000 random cycles.

The project's checks in the same make gave:

* clock trees: est_clk insertion 1.646 ns and skew 0.206 ns, smp_clk 1.510
  and 0.169 ns, in func at the slow corner (limits 2.7 and 0.6 ns),
* floorplan and scan: 236 pins at the pin table's positions and layers, 8
  chains of 885 to 886 and 748 to 749 flops, longest 8.4% above the mean,
  one crossing through its lock-up latch,
* ``scan_en`` in shift: window at the pin 1.428 to 21.578 ns (slow) and
  0.641 to 20.709 ns (fast), every group's slack positive,
* OCC with routed delays and ``scan_en`` from 1.5 ns: both OCCs, 96
  capture requests at each corner, narrowest phases 4.300 and 4.210 ns (est)
  and 4.492 and 4.396 ns (smp) at the slow corner,
* scan shift, X and latency simulations on the final netlist: pass,
* view read-back: largest difference 5 ps (slow and typical) and 3 ps (fast)
  against 50 ps.

Wall times on this machine, with other runs beside each: 8 minutes 53
seconds for the layout, 70 minutes for the record run, 69 minutes for the
release run and 142 minutes for the drc run with the extra rules.
