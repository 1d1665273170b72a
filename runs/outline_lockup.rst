Frozen outline and lock-up latch
================================

This run builds the frozen RTL (commit cd1a5ec) again with two changes of the
flow. The floorplan places the outline that was frozen with the RTL instead of
sizing the core from the netlist, and the scan stitching leads one smp chain
with the APB flops behind a lock-up latch.

Cause
-----

With one domain per chain, the 3,418 est, 2,869 smp and 126 APB flops could
not be shared out over eight chains within 15% of the mean. The best split
left the longest chain (957) 19.4% above the mean of 801.6, and the floorplan
and scan check listed it as open. Separately, a floorplan sized from the
netlist at 52% would have grown the die past the locked die area with any
added logic.

Fix
---

The floorplan takes the core of 2072.64 by 1595.16 µm and the die of 2091.84
by 1610.28 µm from the flow settings and prints the starting utilization::

    die 2091.84 x 1610.28 um (3368448 um2), core 2072.64 x 1595.16 um, aspect 1.299
    starting utilization 51.98%, target 52.0%

The stitching now cuts the est flops into four chains and the APB and smp
flops, in that order, into four more. The APB segment sits right after
``scan_in[4]``, followed by the latch ``scan_lockup_4`` (sg13g2_dllrq_1,
gate on the APB clock net, RESET_B tied high)::

    lock-up latch scan_lockup_4 after u_apb_bridge.write_data_q\[21\]$_DFFE_PN0P_, gate on _000399_
    chain 4 on apb_clk (126 flops), lock-up latch, smp_clk holds 748 flops
    longest chain 855 flops, 6.7% above the mean of 801.6

Result
------

``make final`` at commit 6e0762d (four threads up to detailed placement,
eight from the clock tree on, about 5 minutes from synthesis). Setup is at the
slow corner, hold at both, with the flow's own timing:

======================= ========= ========== ========= ========= ========= ============
stage                   func      capture    shift     hold slow hold fast overflow
======================= ========= ========== ========= ========= ========= ============
tree, before repair     +0.090    +0.090     +7.332    -1.470    -0.781    n/a
repair behind the tree  +0.329    -0.582     +7.303    +0.167    +0.100    n/a
after global repair     +0.498    +0.253     +7.320    +0.143    +0.101    0 edges
detailed route          +0.461    +0.374     +7.333    +0.048    +0.012    0 DRC
routed hold repair      +0.461    +0.372     +7.333    +0.219    +0.096    0 DRC
======================= ========= ========== ========= ========= ========= ============

Global routing ended with no overflow and no antenna violation, and detailed
routing and the routed repair with no violation and no antenna net
(2,983,722 µm of wire, 497,844 vias).

The sign-off command's slack and electrical checks
(``signoff run signoff/bmt.toml --only slack,electrical``) passed, with the
worst figures of each mode below. The typical corner is also timed by the
command and is not worse than these.

======== ============= ============= ============= =============
mode     setup slow    setup fast    hold slow     hold fast
======== ============= ============= ============= =============
func     +0.384        +2.470        +0.302        +0.093
shift    +7.329        +7.884        +0.278        +0.087
capture  +0.236        +2.470        +0.302        +0.093
======== ============= ============= ============= =============

``make lockup-timing`` reports the shift paths into and out of the latch on
the same layout:

============================== ========= =========
path, shift mode               slow (ns) fast (ns)
============================== ========= =========
last APB flop to latch, setup  +18.140   +18.523
last APB flop to latch, hold   +0.700    +0.241
latch to first smp flop, setup +16.895   +18.054
latch to first smp flop, hold  +21.167   +20.407
============================== ========= =========

The hold out of the latch is about half a scan_clk period, as intended.
The floorplan and scan check, the scan shift simulation, the equivalence
check and the clock check pass on the final database and netlist. The whole
sign-off run was not repeated on this layout.
