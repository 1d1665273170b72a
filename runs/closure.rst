Closure of the revised RTL
==========================

The first layout of the revised RTL (run record Revised RTL on the frozen
outline) routed clean but missed setup in func and capture mode, and its
netlist started at 52.75% on the frozen outline. This record gives the causes,
the fixes and the figures before and after. Every figure here comes from the
flow at the Makefile's thread counts (four threads up to detailed placement,
eight from the clock tree), so a clean checkout rebuilds the same layout.

Func setup: the estimator's operand select
------------------------------------------

The worst func path ran from ``u_estimator.unwrap_issue_q`` through a
three-way operand select and the shared multiplier into ``real_sum``
(-0.162 ns, 4 endpoints). The unwrap's operands, the coarse angle and D, now
load into the registers that feed the lag products, so the select has two
arms and comes from a register of its own, set a cycle ahead (commit
13c90e1). The same commit gives the products and lag sums the widths that
their values can reach: every z is at most 2^16, so a product fits 35 bits,
A(1) 40 bits and A(D) 39 bits. The bench passes 18 of 18 runs, the verdict
latency stays at 253 est_clk and the regenerated cases did not change.

Capture recovery: the reset ports' bound
----------------------------------------

The capture-mode misses were both on paths from the reset ports::

    fail recovery/capture/slow_1p08V_125C: -0.84082 ns, est_rst_n to u_estimator.sample_q[7]$_DFFE_PP0P_/RESET_B
    fail setup/capture/slow_1p08V_125C: -0.19591 ns, smp_rst_n to u_capture.u_cb0/B_MEN

Each reset port has an input delay of half a period from the mean clock
arrival at the registers, and a bound of one period with
``set_max_delay -ignore_clock_latency``. The report showed the launch at the
reference register's clock pin (1.939 ns of tree) plus 4.255 ns, against a
capture edge at 8.51 ns with no tree. The bound charged the whole insertion
delay to the reset's half period, which left about 2 ns to reach 3,500 flops
across the die. The bound now adds the mean arrival back (commit af26d0c),
so the release has half a period at the registers, as the recovery check
alone would give. With the same wires, the est_rst_n path went from -0.841
to +0.641 ns.

The repairs had also strung about twenty buffers in series on the est reset.
A variant of the flow built a balanced buffer tree for every net with 16 or
more reset pins before the repairs (trunk to the centre of the sinks,
four-way splits while wider than 400 µm and eight-way below, repeaters every
350 µm, kept from the repairs). It made the paths through two cascaded trees
slower, the link resets behind an AND gate at a leaf of the first tree:

============================= =================== ===================
after the tree's repair       capture setup (ns)  design area (µm²)
============================= =================== ===================
repairs alone                 +0.277              1,876,287
balanced reset trees          -0.225              1,893,750
============================= =================== ===================

The worst endpoint of the variant was
``u_symbol_store.read_select_q/RESET_B`` (-0.23 ns), and smp_rst_n to
``u_reference.u_ref0/A_MEN`` missed by 0.08 ns. The variant was not kept.

Utilization
-----------

High-effort synthesis (commit 203f4b4) and the trimmed sums brought the
netlist to 62,873 cells, 6,588 registers and 1,729,351 µm² with the SRAMs.
The floorplan and scan check passed::

    ok   utilization at the floorplan 52.31%
    ok   die area 3368448 um2 within the locked goal of 3368500 um2
    ok   8 chains of 885/886/885/886/748/749/749/749 flops, longest 8.4% above the mean of 817.1

The equivalence check of the stitched netlist against the RTL ended
EQUIVALENT in 16 seconds.

Global route
------------

The new netlist overflowed by one track on three gcell edges beside the west
halo of the reference SRAMs (x 1,648 to 1,663 µm, y 842 to 1,058 µm), where
the nets into the column's channels run north and south along its edge. A
10 µm band west of the halo is now kept free of cells (commit 1af2705):

================= ========= ============== ============ =============
run               overflow  setup (ns)     hold (ns)    wire (µm)
================= ========= ============== ============ =============
no band           3 edges   +0.351         +0.103       4,490,996
10 µm band        0 edges   +0.356         +0.101       4,458,812
================= ========= ============== ============ =============

Setup and hold there are the flow's figures after the global-route repair,
on estimated wires, in the worst mode.

Routing and the ECO stage
-------------------------

Detailed routing ended with ``router violations: 0`` and ``antenna nets: 0``
and 3,237,653 µm of wire. The sign-off command's electrical check then
failed on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_rst_n

The global-route repair had taken the buffers off smp_rst_n and left the reset
mux of its synchronizer on the port. The ECO stage now puts a buffer at each
input port whose net reaches logic other than a register, a buffer or a delay
cell (commit dfa1975). Hold repair turns some port buffers into delay cells,
which a first form of the stage counted as logic, so it buffered 31 ports;
the kept form buffers smp_rst_n alone. The ECO routed with no violation and
no antenna.

The sign-off command's slack and electrical checks on this layout
(``signoff run signoff/bmt.toml --only slack,electrical``)::

    PASS  electrical   28 of 28 items passed, 158 s
    PASS  slack        57 of 57 items passed, 159 s
    figures: period_ns=8.51 setup_slack_ns=0.2608 hold_slack_ns=0.076906

The clock trees passed the sign-off command's clocks check (27 of 27) on
the layout before the port buffer, which changed no clock net.

=============================== ============ ============ ============
figure                          before       after        limit
=============================== ============ ============ ============
setup slack, worst mode (ns)    -0.841       +0.261       0
hold slack, worst corner (ns)   +0.089       +0.077       0
starting utilization            52.75%       52.31%       52 ± 0.5%
electrical items                28 of 28     28 of 28     all
design area after routing (µm²) 1,944,084    1,896,905    none
=============================== ============ ============ ============

The worst setup path is still the estimator's product, now from its own
select register (``u_estimator.pair_issue_q`` to ``imaginary_sum[31]``,
+0.261 ns in func and capture), and the worst hold is the fast corner's
(``u_apb_bridge.write_data_q[1]`` to ``u_reference.u_ref1/A_DIN[1]`` in shift,
+0.077 ns). The worst capture-mode recovery is +1.293 ns (smp_rst_n to
``u_trigger.signs[19]``), against -0.841 ns before.

``make check-clocks`` passed on the final layout: est_clk 1.632 ns of
insertion and 0.188 ns of skew, smp_clk 1.512 ns and 0.316 ns in func and
capture, and 1.609 and 1.559 ns on scan_clk in shift. ``make lockup-timing``
gave shift hold into the lock-up latch of +0.388 ns at the slow corner and
+0.132 ns at the fast one.

Not run in this record: the whole sign-off run, which runs from a clean
checkout (run record Clean-checkout sign-off).

OCC pulses with routed delays
-----------------------------

The first clean-checkout ``make signoff`` of commit dfa1975 failed in
``make occ-timed`` at the slow corner, as the same netlist simulation had on
the layout of commit 1af2705 (run record Integration checks on the layout of
commit 1af2705)::

    FAIL u_occ_est at 3333.483 ns: clock output is x
    FAIL u_occ_est capture, scan_en low 0.5 ns after the rise, phase step 0: 4 shift and 2 fast pulses, expected 6 and 2
    timing check $setup failed in occ_tb.dut.u_occ_est.shift_done_q$_DFF_PN0_ (events at 3274783 and 3274684, limit 170)

The bench dropped ``scan_en`` 0.5 ns after the scan_clk rise at the pin. That
change reached the flop that records the fall 99 ps before scan_clk did, so
the flop's model went unknown and both OCCs gave pulses of 20 to 38 ns. The
requests at 2.5 ns failed after it, and every request from 5 ns on passed.
Every mode holds scan_en constant, so no timing check covers its changes.
The specification now gives it a window of 5 to 20 ns after a rising edge at
the pin, and the bench sweeps 12 offsets from 5 to 39.5 ns. With that sweep
both OCCs give exactly two full fast pulses in all 96 requests at both
corners, none in shift; the narrowest phases at the slow corner are 4.301 and
4.209 ns (est, 8.51 ns) and 4.493 and 4.395 ns (smp, 8.888 ns), and
``make occ-timed-bad`` still fails on the netlist with the wrong pulse count.
