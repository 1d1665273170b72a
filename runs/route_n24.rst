Clock tree and routing at N_TAPS = 24
=====================================

``make final`` took the placed database of ``placement_n24`` through the
clock tree, the repair behind it, global routing with antenna repair and fill
cells, detailed routing, the routed hold repair and the GDS merge. The stages
from the clock tree on run with eight threads and took about four and a half
minutes together. Slack is the worst over the three modes, at the slow corner
for setup and at both corners for hold, with 5% derates and the constraints
read again once the tree was built.

======================= ========= ========== ========== ========= ========= ==========
stage                   func      capture    shift      hold slow hold fast overflow
======================= ========= ========== ========== ========= ========= ==========
tree, before repair     +0.457    -1.420     +7.370     -0.404    -0.169    n/a
repair behind the tree  +0.294    +0.138     +7.365     +0.164    +0.100    n/a
after global repair     +0.212    +0.212     +7.368     +0.225    +0.099    2 edges
detailed route          +0.269    +0.193     +7.372     +0.096    +0.030    0 DRC
routed hold repair      +0.269    +0.193     +7.372     +0.301    +0.103    0 DRC
sign-off (slack only)   +0.200    +0.020     +7.371     +0.317    +0.078    n/a
======================= ========= ========== ========== ========= ========= ==========

Total negative slack is zero in every mode and corner on the routed design.
Detailed routing ended with no violations and no antenna nets, on Metal2 to
Metal5 with Metal1 for pin access only (3,058,680 um of wire, 513,720 vias).
Cell area is 1,884,052 um2, 57% of the core. The routed hold repair added 29
buffers and resized 24 cells, and 46 nets were routed again.

``signoff run --only slack,clocks,electrical`` on a copy of the configuration
that names ``5_final.def`` and ``5_final.gds`` passed all three groups::

    PASS  slack        57 of 57 items passed, 110 s
    PASS  electrical   28 of 28 items passed, 110 s
    PASS  clocks       27 of 27 items passed, 219 s
    figures: period_ns=8.51 setup_slack_ns=0.020202 hold_slack_ns=0.077873

Its clock figures are a latency of 1.774 ns, a skew of 0.256 ns, a port skew
of 0.137 ns and a clock slew of 89 ps at the typical corner.

Trees
-----

The tree builder made 637 buffers for est_clk, 461 for smp_clk, 21 for
apb_clk and 14 for scan_clk, with eight loads at most on any clock net.
On the final extraction ``make check-clocks`` reads:

========= ========= ========== ============= ==========
mode      domain    clock      insertion     skew
========= ========= ========== ============= ==========
func      est_clk   est_clk    1.816 ns      0.214 ns
func      smp_clk   smp_clk    1.455 ns      0.292 ns
capture   est_clk   est_clk    1.816 ns      0.214 ns
capture   smp_clk   smp_clk    1.455 ns      0.292 ns
shift     est_clk   scan_clk   1.745 ns      0.129 ns
shift     smp_clk   scan_clk   1.652 ns      0.180 ns
========= ========= ========== ============= ==========

The limits are 2.7 ns and 0.6 ns. The tree builder first drove the SRAM
clock pins from short branches of their own, about 0.26 ns ahead of the
registers' mean (skew 0.355 ns on est_clk and 0.403 ns on smp_clk). The
clock tree stage now puts up to four buffers in front of each SRAM clock pin
until it lies within 60 ps of the mean of its clock, which placed the SRAM
pins inside the registers' spread::

     func     est_clk   registers from 1.628 to 1.816 ns at 3453 pins
     func     est_clk   SRAMs     from 1.601 to 1.678 ns at 8 pins
     func     smp_clk   registers from 1.201 to 1.455 ns at 2880 pins
     func     smp_clk   SRAMs     from 1.163 to 1.291 ns at 4 pins

The later SRAM clocks cost setup slack on the SRAM read paths: with the same
repair, the routed functional slack fell from +0.628 to +0.122 ns.

Reset recovery in capture mode
------------------------------

Once the tree is built, ``est_rst_n`` misses its recovery checks in capture
mode, where scan mode bypasses the reset synchronizer::

    u_capture.dout_q[12]$_DFF_PP0_/RESET_B   8.31   9.23   -0.92 (VIOLATED)

The input delay of the reset counts from the register nearest the mean
arrival, so the launch carries the tree's 1.86 ns, while the
``set_max_delay -ignore_clock_latency`` of one est_clk period leaves the
capture side without it. Before the tree the same path had +0.414 ns. The
repair buffers the reset net until it meets the check, but the constraint
charges the tree latency against the tester's reset, and it should be
reviewed in the reset constraints.

The first routed layout read +0.109 ns on this path in the flow and
-0.080 ns at sign-off (31 endpoints, 1.224 ns in all), because sign-off's
extraction reads the long reset nets slower. Setup repair before routing now
aims 0.25 ns past zero, which left +0.193 ns in the flow and +0.020 ns at
sign-off.

Global route
------------

With the layer adjustments of 0.65 on Metal2 and 0.15 on Metal4, 98 gcell
edges stayed 128 tracks over their adjusted capacity. They lie in the die
margin west of ``u_capture.u_cb2`` and in the 10 um gap between ``u_cb2`` and
``u_cb3``, where every wire into the channel between the capture strips must
pass north, since the strips block Metal1 to Metal4. A region adjustment on
the margin did not change its capacity at 0.15 and cut it to two tracks at 0,
so it was dropped. Metal2 at 0.30 and Metal4 at 0.05 leave one to three edges
one track over their adjusted capacity, all with free tracks, and detailed
routing then completes without violations.

Layout checks
-------------

``signoff run --only placement,macros,grid,routing,antenna`` on the same copy
passed every group, the router's checker with no marker::

    PASS  placement    3 of 3 items passed, 26 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  macros       15 of 15 items passed, 53 s
    PASS  routing      6 of 6 items passed, 167 s

The GDS from the KLayout merge holds the eight SRAMs with their layouts and
559,998 via instances in the top cell. The OCC, scan and X checks pass on the
final netlist (``5_final.v``).

Not run
-------

``signoff run --only drc`` had found no marker in the front, back, wells and
four of the six extra rule decks when this record was written, and the last
two extra decks were still running after 38 minutes. The full sign-off, LVS,
power and static IR drop, and the strict antenna deck have not been run on
this layout. ``make check-floorplan`` with the final
database stops at its routing-layer step, because ``dbWire`` has no
``getShapes`` method in the layout tool.
