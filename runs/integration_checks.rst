Integration checks on the layout of commit 1af2705
==================================================

These runs took the figures of the integration notes from the layout that
the flow built from commit 1af2705 (the RTL with the trimmed estimator sums,
high-effort synthesis, the reset bounds from the mean arrival and the free
band west of the SRAM column). The final database, DEF, SPEF and netlist
were copied from that build and not rebuilt. Of the sign-off command, only
the power and drop checks ran on them. Every run used two threads.

============================ ===================================================
run                          what it gave
============================ ===================================================
``make check-clocks``        limits and every tree's arrival at both corners
views, abstract step         LEF and the three SDC views, read for pins and
                             reference pins
``scripts/power_sources.py`` feed points of the static drop
``make lockup-timing``       shift timing into and out of the lock-up latch
``make occ-timed``           both OCCs with routed delays, slow and fast
sign-off, power and ir       power on the workload and the static drop
============================ ===================================================

Clocks
------

``make check-clocks`` now also measures the APB tree and the fast corner,
and prints the mean arrival of each clock over every register that it
reaches, which is what the port budgets refer to. Its figures agree with the
maximum delays of the reset ports in the SDC views, which add that mean to
the period (9.977 ns for est_rst_n is 8.510 ns plus 1.467 ns)::

    PASS func     est_clk   domain on est_clk  insertion 1.632 ns (limit 2.70), skew 0.188 ns (limit 0.60), 3585 sinks
    PASS func     smp_clk   domain on smp_clk  insertion 1.512 ns (limit 2.70), skew 0.316 ns (limit 0.60), 2884 sinks
    reference func     slow  est_clk   mean 1.467 ns over 3577 registers
    reference func     slow  smp_clk   mean 1.268 ns over 2880 registers
    reference shift    slow  scan_clk  mean 1.470 ns over 6578 registers

================ ========================= =========================
figure, slow     revised RTL (2b4a09f)     this layout (1af2705)
================ ========================= =========================
est insertion    1.910 ns, skew 0.174 ns   1.632 ns, skew 0.188 ns
smp insertion    1.495 ns, skew 0.186 ns   1.512 ns, skew 0.316 ns
est mean         1.741 ns                  1.467 ns
smp mean         1.308 ns                  1.268 ns
APB mean         0.617 ns                  0.617 ns
scan_clk, shift  1.668 ns                  1.470 ns
================ ========================= =========================

The scan chains hold 885, 886, 885, 886, 748, 749, 749 and 749 flops, the
longest 8.4% above the mean of 817.1. The latch to the first smp flop of
chain 4 has 21.016 ns of hold in shift at the slow corner and 20.353 ns at
the fast one, against 21.167 and 20.407 ns in the run record Frozen outline
and lock-up latch. The feed points are 220 for VDD and 224 for VSS, four
more for VDD than before, on two short stripes beside the upper capture
SRAMs.

Static drop
-----------

``signoff run signoff/bmt.toml --only power,ir`` passed on the feed points
written from this layout's DEF::

    PASS  power        6 of 6 items passed, 939 s
    PASS  ir           2 of 2 items passed, 1274 s
            note: static, with ideal supplies: VDD at the 220 points of power.sources; VSS at the 224 points of power.sources
    figures: power_mw=43.587

========== =============================== ===============================
figure     layout of commit 7fb09f9        this layout (1af2705)
========== =============================== ===============================
power      43.2 mW                         43.6 mW
VDD drop   0.760 mV, 216 feed points       1.02 mV, 220 feed points
VSS drop   0.802 mV, 224 feed points       1.49 mV, 224 feed points
========== =============================== ===============================

The figures of commit 7fb09f9 are those of the run record Second whole
sign-off run. Both drops stay far below the 36 mV of the 3% limit, and the
cause of the rise was not looked into.

OCC pulses
----------

The fast corner passed as before. The slow corner failed::

    narrowest u_occ_est high 4.301 ns low 0.424 ns period 8.510 ns
    narrowest u_occ_smp high 4.493 ns low 0.184 ns period 8.888 ns
    ERROR: tests/occ/occ_tb.sv:237: FAIL occ: 676 faults

The failing requests are those with scan_en falling 0.5 or 2.5 ns after the
rise of scan_clk at the pin, in six of the eight phase steps. Each OCC's
``shift_done_q``, the scan_clk flop that records the fall, missed its setup
check 16 times (the data 98 ps before the clock, against 170 ps), went
unknown, and took its synchronizer, counter and gate with it, so both clock
outputs were unknown and gave pulses of 20 to 38 ns. Every request from
5 ns on passed. The same bench passed every offset on the layout of commit
f587dbd (run record OCC pulses on the routed layout).

The cause is in the timing of scan_en, which no static check covers, because
every mode's constraints hold it constant. On this layout scan_clk reaches
the two flops at 1.685 ns at the slow corner, and a scan_en change at 0.5 ns
reaches their data pins just before that. A change at 0.5 ns is also earlier
than the block's other scan inputs may change, from the mean arrival of
scan_clk (1.470 ns in shift). Either the bench's offsets start later or the
scan_en path to these flops is timed and repaired. Neither was done here.
The integration notes give the window that passed, 5 to 39.5 ns after the
rise, and ask the tester for 5 to 20 ns.

Not run
-------

The sign-off command's other checks, slack and electrical ones among them;
the Liberty views and their read-back; the scan shift, reset state and
latency simulations on this netlist.
