Revised RTL on the frozen outline
=================================

This run builds the RTL with the two-lag frequency estimate and one capture
read channel per bank (commit 8c17c02) with the flow of commit 2b4a09f on the
frozen outline with the lock-up latch. It is the first layout of the revised
netlist. It routed clean, but it misses setup in func and capture mode, and
its starting utilization is outside the band. No whole sign-off run was made
on it.

Netlist and utilization
-----------------------

Synthesis gave 64,595 cells, 6,609 registers and 1,743,783 µm² with the
SRAMs, against 62,568, 6,464 and 1,718,401 µm² for the frozen RTL. An earlier
form of the revision, with its own multiplier for D times the coarse angle,
gave 65,141 cells and 1,750,047 µm²::

    cell area 883063 um2, macro area 861017 um2
    starting utilization 52.75%, target 52.0%

The floorplan and scan check reports this as open (design review row 21)::

    OPEN utilization at the floorplan is 52.75%, not 52.0% within 0.5 point (listed as floorplan_utilization in signoff/pending)
    ok   die area 3368448 um2 within the locked goal of 3368500 um2
    ok   one crossing between trees, apb_clk to smp_clk through its lock-up latch
    ok   8 chains of 890/891/891/891/748/749/749/749 flops, longest 8.7% above the mean of 819.8

Global routing
--------------

With the capture columns placed as before (halos abutting, west pair on the
core's edge), global routing left 44 gcell edges over capacity, in the gap
between the columns and in the die margin west of cb2. The second read
channel doubles the address and enable wires of the capture SRAMs, and they
and the write bus reach the channel only there.

================================ ============================= ======================
west gap, middle gap             edges over capacity           where
================================ ============================= ======================
0 µm, 20 µm (as before)          44                            middle gap, west margin
40 µm, 40 µm                     4                             mouth of the middle gap
60 µm, 60 µm                     18                            die margin east of the
                                                               reference column
40 µm, 60 µm (kept)              0                             none
================================ ============================= ======================

The first three runs were made on the earlier form of the revision (commit
f4c89ab), whose slack after the tree's repair is in the runs table. The 60 µm
run moved the east pair 60 µm closer to the SRAM column, so the
wires past the column were pushed into the die margin, and the kept
placement stands between the two.

Result
------

``make final`` took 8 minutes (four threads up to detailed placement, eight
from the clock tree). Detailed routing and the routed hold repair ended with
``router violations: 0`` and ``antenna nets: 0``, with 3,235,795 µm of wire.
``make check-clocks`` passed: est_clk 1.910 ns insertion and 0.174 ns skew,
smp_clk 1.495 ns and 0.186 ns in func and capture.

The sign-off command's slack and electrical checks
(``signoff run signoff/bmt.toml --only slack,electrical``) gave::

    PASS  electrical   28 of 28 items passed, 153 s
    FAIL  slack        54 of 57 items passed, 154 s
        fail setup/func/slow_1p08V_125C: -0.16232 ns (at least 0), u_estimator.unwrap_issue_q$_DFF_PP0_/Q to u_estimator.real_sum[26]$_DFF_PP0_/D; 4 of 6996 endpoints miss, by 0.3065 ns in all
        fail recovery/capture/slow_1p08V_125C: -0.84082 ns (at least 0), est_rst_n to u_estimator.sample_q[7]$_DFFE_PP0P_/RESET_B; 2010 of 6609 endpoints miss, by 480.5 ns in all
        fail setup/capture/slow_1p08V_125C: -0.19591 ns (at least 0), smp_rst_n to u_capture.u_cb0/B_MEN; 6 of 6991 endpoints miss, by 0.5446 ns in all
    figures: period_ns=8.51 setup_slack_ns=-0.84082 hold_slack_ns=0.089356

Diagnosis, not yet acted on
---------------------------

* func: the select of the estimator's multiplier operands, which now also
  feeds D times the coarse angle, sits in front of the 37-bit products
  (``unwrap_issue_q`` through about 45 gates to ``real_sum``). Registering the
  operand select one cycle earlier would take it off the path.
* capture: in capture mode the raw est_rst_n reaches every est flop, with
  half a period of input delay. The repair strung about twenty buffers in
  series from the south pin to the north of the die (2.8 ns), where a
  buffer tree of five or six levels would take about 1 ns. The same kind of
  path had +0.167 ns on the frozen RTL's layout, so the margin was thin
  before, and it needs a reset tree built on purpose.
* capture: smp_rst_n reaches the capture read enables through the link
  reset, 0.196 ns short at six endpoints.

Not run on this layout: the whole sign-off run (DRC, LVS, equivalence of the
routed netlist, power, drop, gate-level simulation, coverage and mutants),
the OCC check with routed delays and the views.
