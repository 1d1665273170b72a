Placement at N_TAPS = 24
========================

``make all`` (synthesis, floorplan, global placement, scan stitching,
detailed placement with repair, timing in the three modes, picture) ran on the
RTL of commit cd1a5ec with four threads, in about three minutes.

============================ ===================================
figure                       value
============================ ===================================
cells after synthesis        62,568 (6,464 registers, 8 SRAMs)
core                         2072.6 x 1595.2 um, aspect 1.299
utilization at floorplan     51.98%
utilization after placement  56.6% (1,859,903 um2)
scan flops                   6,413 in eight chains
============================ ===================================

Setup slack at the slow corner, with placement wire estimates, ideal clocks,
5% derates and 3% uncertainty:

========= ========= ========= ============= ========== =========
mode      est_clk   smp_clk   APB domain    crossings  resets
========= ========= ========= ============= ========== =========
func      +0.508    +1.399    +6.146        +3.561     +3.144
shift     +7.412    +7.765    +14.868       +8.049     +15.790
capture   +0.508    +1.399    +15.546       +0.765     +0.414
========= ========= ========= ============= ========== =========

Total negative slack is zero in every mode, so placed timing is within the 5%
target of each period (est_clk at least -0.43 ns, smp_clk at least -0.44 ns).
The worst est_clk path ends at the estimator's vectoring CORDIC register
(``u_estimator.vector_y_q``), the worst smp_clk path at the trigger's
threshold product (``u_trigger.nibble_q``). In capture the reset bypass of
scan mode leaves 0.414 ns, because est_rst_n then reaches every est flop
after its 50% input delay.

Scan chains
-----------

The chains hold 854, 855, 854 and 855 est flops, 956, 956 and 957 smp flops,
and 126 APB flops. The longest is 19.4% above the mean of 801.6, against the
15% target. With one domain per chain, no split of these counts meets it, so
the item stands in signoff/pending.

Not run
-------

Hold, the clock tree, routing, extraction and IR drop have not been run. The
SRAMs' inputs need about 1 ns of hold at the slow corner, which the clock tree
stage must repair.
