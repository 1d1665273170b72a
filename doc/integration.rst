Integration
===========

`bmt` is one flat hard block, placed between the digital down-converter and
the acquisition controller. It uses Metal1 to Metal5 for signals and Metal5
and TopMetal1 for its power grid, and leaves TopMetal2 to the chip. The core
is 2,072.64 by 1,595.16 µm in a die of 2,091.84 by 1,610.28 µm, wide east
to west. The outline in the LEF view of the hand-off is the one to use.

Every measured figure below names the layout or run that made it. The
layout of release 1.1 (commit 966f152) has fixed pins, ``scan_en`` timed in
shift and a wider cell-free band beside the SRAM column. On it the pin
table, the clock arrivals, the timing of ``scan_en``, the OCC results and
the view read-back were measured again, and its sign-off figures are in the
run record Release 1.1. The other figures come from the layout built from
commit 1af2705 (run record Integration checks on the layout of commit
1af2705), which release 1.0 (commit dfa1975) changed only by the buffer on
the smp_rst_n port; they were not measured again on release 1.1, and the
port reference registers, feed points and chain orders of that layout
differ.

Release 1.5
-----------

Release 1.5 mends two reset faults of release 1.4's function (run record
Release 1.5) and builds both layouts again from the mended copy: at 117.5 MHz
by ``make layout117`` into ``build/layout117/flow``, and as the 125 MHz grade
by ``make grade`` into ``build/grade/flow``. Its release run (commit
7ab584f) signed both off, and they replace release 1.4's in the chip's
floorplan:

* Ports, pins, pin order and outline are those of release 1.1, which the
  sign-off command's frozen check holds, and the floorplan check finds all
  236 pins at the positions of the pin table. The eight SRAMs stand where
  release 1.1 has them.
* Netlist, placement, clock trees, routing, GDS, SPEF, LEF abstract, Liberty
  models and flat SDC are new. Take each layout's views from its own folder,
  never mixed.
* No behaviour at the ports changes beyond what the interface gives: the est
  pipeline takes the est reset at the first est_clk edge after
  ``est_rst_n`` falls, while ``rec_tvalid`` still falls at once.

The clock arrivals at the registers in func (``make layout117-checks`` and
``make grade-checks`` on the layouts of commit 792b809, which release 1.5's
run rebuilt byte for byte):

========= ========= ========================== ==========================
layout    clock     slow: min, mean, max (ns)  fast: min, mean, max (ns)
========= ========= ========================== ==========================
117.5 MHz est_clk   1.427, 1.511, 1.649        0.617, 0.655, 0.701
117.5 MHz smp_clk   1.221, 1.284, 1.406        0.543, 0.578, 0.596
117.5 MHz apb_clk   0.704, 0.708, 0.711        0.301, 0.302, 0.302
grade     est_clk   1.428, 1.484, 1.552        0.629, 0.658, 0.682
grade     smp_clk   1.152, 1.207, 1.311        0.514, 0.534, 0.554
grade     apb_clk   0.615, 0.620, 0.624        0.264, 0.266, 0.267
========= ========= ========================== ==========================

The port budgets of the table in Port budgets keep their values in
nanoseconds and count from each layout's own mean arrivals, so balance a
neighbour's tree to the figures of the layout that the chip takes. The views
read back within 20 ps (117.5 MHz) and 16 ps (grade) of the flat timing at
each corner. The APB inputs' hold at zero external delay, counted from the
block's clock pin, is at least -0.223 ns (slow) and -0.103 ns (fast) at
117.5 MHz (``apb_pwdata[22]``), and +0.004 ns and -0.009 ns in the grade
(``apb_paddr[12]``). A chip that feeds the 117.5 MHz layout's APB inputs
from a register whose clock arrives at the block's pin, unbalanced, must
give them 0.223 ns of hold.

The window of ``scan_en`` at the pin after the scan_clk rise is 1.368 to
21.512 ns (slow) and 0.609 to 20.673 ns (fast) at 117.5 MHz, and 1.407 to
21.556 ns and 0.627 to 20.694 ns in the grade (``make scan-enable-timing``),
so the tester's 1.5 to 20.5 ns lies inside all four. The least hold slack of
``scan_en`` is 0.562 ns (slow) and 0.248 ns (fast) at 117.5 MHz, both at the
OCC recording flops, and 0.480 ns (slow, OCC recording flops) and 0.213 ns
(fast, scan flops) in the grade. The OCC simulation with routed delays
passes at both corners on both layouts.

Release 1.4
-----------

Release 1.4 mends four reset faults of release 1.2's function (run record
Release 1.4) and lays the mended function out afresh twice: at 117.5 MHz by
``make layout117`` into ``build/layout117/flow``, and as the 125 MHz grade by
``make grade`` into ``build/grade/flow``. Both took release 1.1's place in
the chip's floorplan, and release 1.2's ECO and release 1.3's grade were
replaced. Release 1.5 replaces both layouts in turn:

* Ports, pins, pin order and outline are those of release 1.1. The sign-off
  command's frozen check holds them against release 1.1's final DEF, and the
  floorplan check finds all 236 pins at the positions of the pin table. The
  eight SRAMs stand where release 1.1 has them.
* Everything else is new: netlist, placement, clock trees, routing, GDS,
  SPEF, LEF abstract, Liberty models and flat SDC. Take each layout's views
  from its own folder, never mixed.
* Each domain now sees another domain's reset from the next edge of its own
  clock. A strobe can therefore come at the first smp_clk edge after
  ``est_rst_n`` falls, and its descriptor is lost with the reset (interface,
  Resets).

The clock arrivals at the registers in func (``make layout117-checks`` and
``make grade-checks`` in the release run of make signoff on commit c012428):

========= ========= ========================== ==========================
layout    clock     slow: min, mean, max (ns)  fast: min, mean, max (ns)
========= ========= ========================== ==========================
117.5 MHz est_clk   1.402, 1.482, 1.607        0.626, 0.655, 0.682
117.5 MHz smp_clk   1.293, 1.369, 1.513        0.576, 0.608, 0.642
117.5 MHz apb_clk   0.587, 0.593, 0.597        0.252, 0.254, 0.255
grade     est_clk   1.496, 1.553, 1.668        0.643, 0.677, 0.705
grade     smp_clk   1.229, 1.270, 1.375        0.545, 0.561, 0.581
grade     apb_clk   0.695, 0.700, 0.703        0.297, 0.298, 0.299
========= ========= ========================== ==========================

The port budgets of the table in Port budgets keep their values in
nanoseconds and still count from each layout's own mean arrivals, so balance
a neighbour's tree to the figures of the layout that the chip takes. The
views read back within 11 ps (117.5 MHz) and 16 ps (grade) of the flat
timing at each corner. The APB inputs' hold at zero external delay, counted
from the block's clock pin at the slow corner, is at least +0.067 ns at
117.5 MHz and -0.215 ns in the grade (``apb_pwdata[24]``). A chip that feeds
the grade's APB inputs from a register whose clock arrives at the block's
pin, unbalanced, must give them 0.215 ns of hold.

The window of ``scan_en`` at the pin after the scan_clk rise is 1.467 to
21.622 ns (slow) and 0.649 to 20.718 ns (fast) at 117.5 MHz, and 1.494 to
21.652 ns and 0.650 to 20.718 ns in the grade (``make scan-enable-timing``),
so the tester's 1.5 to 20.5 ns lies inside both. The least hold slack of
``scan_en`` is 0.381 ns (slow) and 0.142 ns (fast) at 117.5 MHz, and
0.372 ns and 0.150 ns in the grade, and the OCC simulation with routed
delays passes at both corners on both layouts.

The ECO of release 1.2
----------------------

Release 1.2 is a functional ECO on the routed database of release 1.1: the
frequency pass rounds the derotated z_k to nearest where release 1.1 floors
it (specification, Frequency pass). ``make eco`` built it into
``build/eco/flow`` at commit 118c2c3, and release 1.4 replaces it (Release
1.4 below). What the chip planned around release 1.1 stayed:

* Ports, pins, pin order and outline are those of release 1.1. The sign-off
  command's frozen check holds them, with the clock tree and the placement of
  every start cell, against release 1.1's final DEF (run record Functional
  ECO of the z_k rounding), and the floorplan check finds all 236 pins at the
  positions of the pin table. The pin table below holds for both releases.
* The ECO's 170 new cells lie in the fan-in of 72 registers of the
  estimator, and 374 nets were routed again. The port figures of the
  ECO's Liberty models (input setup and hold, clock to output, as
  ``make views-check`` reads them back) differ from release 1.1's by at most
  0.43 ps at the slow corner, 0.26 ps at typical and 0.15 ps at the fast
  corner (``make eco-views-compare``).
* The clock arrivals move by 2 ps at most, and the mean arrivals that the
  port budgets refer to by 1 ps at most (est_clk 1.458 to 1.459 ns at the
  slow corner, scan_clk in shift 1.411 to 1.412 ns slow and 0.631 to
  0.632 ns fast). The tables below are release 1.1's, and hold for the ECO
  within those figures. The window of ``scan_en`` is unchanged (1.428 to
  21.578 ns slow, 0.641 to 20.709 ns fast, at the pin).
* The scan chains keep their lengths and order (8 chains, 885 to 886 and
  748 to 749 flops, one latched crossing), since the ECO adds no flop.

These figures come from ``make eco-checks`` and ``make eco-views-compare``
on commit deec173, with the ECO built on release 1.1's database, beside the
same checks on release 1.1's layout, and the release run of ``make
signoff`` on commit 6ec2ea6 gave the same (run record Release 1.2). What the function changes: a weak
burst's frequency estimate and EVM improve (the weak burst of the
frequency_offset case goes from 11.41% to 3.34% EVM), and some records
differ from release 1.1's in their EVM and frequency fields. The model of
release 1.2 gives one burst of the workload case 10.022% EVM where release
1.1 gives 9.998%, against that entry's limit of 10%, so that burst's
verdict changes from pass to fail.

The 125 MHz grade
-----------------

The 125 MHz grade runs est_clk at 8.000 ns with release 1.2's function. It
is a layout of its own, built by ``make grade`` into ``build/grade/flow``
from the same synthesis, floorplan, pin table, macro places, grid, scan,
clock tree and routing scripts as release 1.1, and its hand-off views are
written there. It takes the release's place in the chip's floorplan:

* Ports, pins, pin order and outline are those of release 1.1. The sign-off
  command's frozen check holds them against release 1.1's final DEF, and the
  floorplan check finds all 236 pins at the positions of the pin table. The
  eight SRAMs stand where release 1.1 has them, with identical entries in
  both final DEFs. The pin table below holds for the grade.
* Everything else is new: netlist, placement, clock trees, routing, GDS,
  SPEF, LEF abstract, Liberty models and flat SDC. Take them all from
  ``build/grade/flow``, never mixed with a release's.
* The chip must supply est_clk at 125 MHz. smp_clk, apb_clk and scan_clk
  keep their periods.
* The scan chains keep their number, lengths and single latched crossing
  (8 chains of 885 to 886 and 748 to 749 flops), but their order follows
  the grade's own placement.

The grade's clock arrivals at the registers (``make grade-checks``, layout
of commit af9140e), against release 1.1's in the tables below:

======== ============ ========= ========================== ==========================
mode     tree         clock     slow: min, mean, max (ns)  fast: min, mean, max (ns)
======== ============ ========= ========================== ==========================
func     est          est_clk   1.433, 1.500, 1.652        0.618, 0.659, 0.701
func     smp          smp_clk   1.166, 1.213, 1.324        0.520, 0.533, 0.565
func     APB          apb_clk   0.779, 0.783, 0.788        0.336, 0.337, 0.339
capture  APB          scan_clk  1.599, 1.603, 1.607        0.680, 0.682, 0.683
shift    est          scan_clk  1.447, 1.515, 1.592        0.623, 0.665, 0.693
shift    smp          scan_clk  1.438, 1.484, 1.524        0.633, 0.646, 0.658
======== ============ ========= ========================== ==========================

Capture takes the est and smp trees of func. The limits hold with the late
arrivals: est_clk 1.734 ns of insertion and 0.230 ns of skew, smp_clk 1.390
ns and 0.294 ns (func, slow corner). The port budgets of the table in Port
budgets keep their values in nanoseconds, and those set as half of
est_clk's period become 4.000 ns (``scan_out[3:0]``, ``est_rst_n``). They
still count from the grade's own mean arrivals, so balance a neighbour's
tree to the grade's figures, not to the release's. The APB tree now arrives
0.17 ns later at the slow corner (0.783 ns against 0.610 ns).

The views read back within 10 ps of the flat timing at each corner. Their
port arcs at zero external delay, counted from the block's clock pins, give
the room left outside the block. The worst port of each group at the slow
corner:

============================== ============= ============
ports                          release 1.2   grade
============================== ============= ============
``rec_*`` outputs, setup       6.251 ns      5.726 ns
``rec_*`` inputs, setup        6.459 ns      6.231 ns
``acq_*`` outputs, setup       6.253 ns      6.487 ns
``acq_*`` inputs, setup        9.225 ns      9.272 ns
``ddc_*`` inputs, setup        9.265 ns      9.240 ns
APB inputs, hold               0.042 ns      -0.312 ns
============================== ============= ============

The rec figures shrink with the period (8.000 against 8.510 ns). The APB
inputs' hold at zero external delay falls below zero because the APB tree
arrives later. The block's constraints refer the APB inputs to that tree's
mean arrival, and hold is met there at every corner. A chip that feeds
the APB inputs from a register whose clock arrives at the block's pin,
unbalanced, must give them 0.312 ns of hold at the slow corner.

The window of ``scan_en`` at the pin is 1.510 to 21.669 ns after the
scan_clk rise at the slow corner and 0.658 to 20.727 ns at the fast one
(``make scan-enable-timing``). The tester's earliest change at 1.5 ns lies
10 ps before the budget's start at the slow corner, within the hold slack
of 0.373 ns that the budget leaves at the OCC recording flops, and the OCC
simulation with routed delays passes with ``scan_en`` falling and rising
from 1.5 ns at both corners.

Pins
----

All signal pins lie on the die's edge, and the supply pins are the TopMetal1
stripes of the power grid. Every signal pin has a fixed position, which the
floorplan takes from the pin table of the flow, so a rebuild of the block
does not move it. On each edge the ports follow the order of the section
Ports of the document Interface, from south to north on the west and east
edges and from west to east on the south edge, and every bus rises with its
bit index. Every pin shape is 0.20 µm wide along the edge and reaches 0.72 µm
into the die, with its centre on a routing track of its layer.

================ ====== ===================================================== ===== ======================
edge             layer  ports                                                 count span (µm)
================ ====== ===================================================== ===== ======================
west             Metal3 ``ddc_tdata[31:0]``, ``ddc_tvalid``                   33    y = 659.82 to 692.58
east             Metal3 ``acq_trigger``, ``acq_index[10:0]``,                 96    y = 301.14 to 459.90
                        ``acq_desc[15:0]``, ``acq_arm``, ``acq_holdoff``,
                        ``rec_tdata[63:0]``, ``rec_tvalid``, ``rec_tready``
south            Metal2 ``est_clk``, ``smp_clk``, ``apb_clk``, ``scan_clk``,  107   x = 1,753.44 to
                        ``est_rst_n``, ``smp_rst_n``, ``apb_rst_n``,                2,044.32
                        ``apb_*``, ``scan_*``
================ ====== ===================================================== ===== ======================

The west pins lie south of the capture SRAMs, and the east pins south of the
SRAM column in the north-east corner. On the south edge the four clocks and
three resets lie together between x = 1,753.44 and 1,768.80 µm. Every input
drives one buffer or register next to its pin, and every output comes from
one.

The LEF blocks Metal1 to TopMetal1 over the whole die, apart from the pins,
so you can route over the block on TopMetal2 only.

Pin positions
-------------

Release 1.0 had the positions that the pin placer chose from its placement.
Only ``scan_in`` was in bit order, the acq and rec pins were mixed on the
east edge, and the scan pins were spread over the whole south edge. The
fixed positions keep those of release 1.0 for the most pins that the order
allows, and move each of the others along its own edge as little as the
order allows. The scan pins moved farthest, to the east end of the south
edge, and ``ddc_tvalid`` moved 445.20 µm north to follow ``ddc_tdata[31]``.
``make check-floorplan`` holds every pin to the table below within one
database unit (1 nm).

.. pin positions begin

Since release 1.0, 190 of the 236 signal pins moved along their own edge, by
1.68 to 2,009.28 µm, and the other 46 keep their place:

====== ===== ==== ===== =================
group  edge  pins moved largest move (µm)
====== ===== ==== ===== =================
ddc    west  33   28    445.20
acq    east  30   20    100.80
rec    east  66   59    223.44
clocks south 4    2     20.16
resets south 3    1     15.36
apb    south 82   62    216.96
scan   south 18   18    2,009.28
====== ===== ==== ===== =================

The position is the centre of the pin along its edge, y on the west and east
edges and x on the south edge. The last column gives the position of release
1.0 for every pin that moved.

================== ===== ====== ============= ================
port               edge  layer  position (µm) release 1.0 (µm)
================== ===== ====== ============= ================
``ddc_tdata[0]``   west  Metal3 659.82        1,070.58
``ddc_tdata[1]``   west  Metal3 660.66        1,066.38
``ddc_tdata[2]``   west  Metal3 661.50        1,065.54
``ddc_tdata[3]``   west  Metal3 662.34        1,064.70
``ddc_tdata[4]``   west  Metal3 663.18        700.98
``ddc_tdata[5]``   west  Metal3 664.02        671.58
``ddc_tdata[6]``   west  Metal3 664.86
``ddc_tdata[7]``   west  Metal3 670.74        694.26
``ddc_tdata[8]``   west  Metal3 671.58        689.22
``ddc_tdata[9]``   west  Metal3 672.42        680.82
``ddc_tdata[10]``  west  Metal3 673.26        688.38
``ddc_tdata[11]``  west  Metal3 674.10        683.34
``ddc_tdata[12]``  west  Metal3 674.94        676.62
``ddc_tdata[13]``  west  Metal3 675.78        695.10
``ddc_tdata[14]``  west  Metal3 676.62        681.66
``ddc_tdata[15]``  west  Metal3 677.46
``ddc_tdata[16]``  west  Metal3 678.30        1,069.74
``ddc_tdata[17]``  west  Metal3 679.14        1,068.90
``ddc_tdata[18]``  west  Metal3 679.98        1,068.06
``ddc_tdata[19]``  west  Metal3 680.82        1,067.22
``ddc_tdata[20]``  west  Metal3 681.66        686.70
``ddc_tdata[21]``  west  Metal3 682.50
``ddc_tdata[22]``  west  Metal3 683.34        679.98
``ddc_tdata[23]``  west  Metal3 684.18
``ddc_tdata[24]``  west  Metal3 685.02        660.66
``ddc_tdata[25]``  west  Metal3 685.86        673.26
``ddc_tdata[26]``  west  Metal3 686.70        679.14
``ddc_tdata[27]``  west  Metal3 688.38        699.30
``ddc_tdata[28]``  west  Metal3 689.22        696.78
``ddc_tdata[29]``  west  Metal3 690.06
``ddc_tdata[30]``  west  Metal3 690.90        687.54
``ddc_tdata[31]``  west  Metal3 691.74        675.78
``ddc_tvalid``     west  Metal3 692.58        247.38
``acq_trigger``    east  Metal3 301.14        352.38
``acq_index[0]``   east  Metal3 301.98        385.14
``acq_index[1]``   east  Metal3 302.82        403.62
``acq_index[2]``   east  Metal3 303.66        380.94
``acq_index[3]``   east  Metal3 304.50        382.62
``acq_index[4]``   east  Metal3 305.34        398.58
``acq_index[5]``   east  Metal3 306.18        378.42
``acq_index[6]``   east  Metal3 307.02        371.70
``acq_index[7]``   east  Metal3 307.86        383.46
``acq_index[8]``   east  Metal3 308.70        392.70
``acq_index[9]``   east  Metal3 309.54        387.66
``acq_index[10]``  east  Metal3 310.38        375.06
``acq_desc[0]``    east  Metal3 311.22        302.82
``acq_desc[1]``    east  Metal3 312.06
``acq_desc[2]``    east  Metal3 312.90        297.78
``acq_desc[3]``    east  Metal3 321.30
``acq_desc[4]``    east  Metal3 322.14        328.02
``acq_desc[5]``    east  Metal3 322.98        301.98
``acq_desc[6]``    east  Metal3 323.82        309.54
``acq_desc[7]``    east  Metal3 326.34
``acq_desc[8]``    east  Metal3 327.18        322.14
``acq_desc[9]``    east  Metal3 331.38
``acq_desc[10]``   east  Metal3 339.78
``acq_desc[11]``   east  Metal3 340.62        320.46
``acq_desc[12]``   east  Metal3 349.86
``acq_desc[13]``   east  Metal3 350.70
``acq_desc[14]``   east  Metal3 354.06
``acq_desc[15]``   east  Metal3 356.58        381.78
``acq_arm``        east  Metal3 357.42
``acq_holdoff``    east  Metal3 358.26
``rec_tdata[0]``   east  Metal3 360.78        574.98
``rec_tdata[1]``   east  Metal3 361.62        574.14
``rec_tdata[2]``   east  Metal3 362.46        583.38
``rec_tdata[3]``   east  Metal3 363.30        565.74
``rec_tdata[4]``   east  Metal3 364.14        587.58
``rec_tdata[5]``   east  Metal3 364.98        567.42
``rec_tdata[6]``   east  Metal3 365.82        553.98
``rec_tdata[7]``   east  Metal3 366.66        541.38
``rec_tdata[8]``   east  Metal3 367.50        585.06
``rec_tdata[9]``   east  Metal3 368.34        547.26
``rec_tdata[10]``  east  Metal3 369.18        544.74
``rec_tdata[11]``  east  Metal3 370.02        589.26
``rec_tdata[12]``  east  Metal3 370.86        558.18
``rec_tdata[13]``  east  Metal3 371.70        553.14
``rec_tdata[14]``  east  Metal3 372.54        538.86
``rec_tdata[15]``  east  Metal3 373.38        534.66
``rec_tdata[16]``  east  Metal3 374.22
``rec_tdata[17]``  east  Metal3 375.06        356.58
``rec_tdata[18]``  east  Metal3 375.90        354.90
``rec_tdata[19]``  east  Metal3 376.74        367.50
``rec_tdata[20]``  east  Metal3 377.58        359.94
``rec_tdata[21]``  east  Metal3 378.42        353.22
``rec_tdata[22]``  east  Metal3 379.26        370.02
``rec_tdata[23]``  east  Metal3 380.10        377.58
``rec_tdata[24]``  east  Metal3 391.86        515.34
``rec_tdata[25]``  east  Metal3 392.70        490.98
``rec_tdata[26]``  east  Metal3 393.54        523.74
``rec_tdata[27]``  east  Metal3 394.38        477.54
``rec_tdata[28]``  east  Metal3 395.22        511.98
``rec_tdata[29]``  east  Metal3 396.06        467.46
``rec_tdata[30]``  east  Metal3 396.90        473.34
``rec_tdata[31]``  east  Metal3 397.74        495.18
``rec_tdata[32]``  east  Metal3 398.58        506.10
``rec_tdata[33]``  east  Metal3 399.42        491.82
``rec_tdata[34]``  east  Metal3 400.26        455.70
``rec_tdata[35]``  east  Metal3 401.10        503.58
``rec_tdata[36]``  east  Metal3 401.94        497.70
``rec_tdata[37]``  east  Metal3 402.78        469.98
``rec_tdata[38]``  east  Metal3 403.62        485.94
``rec_tdata[39]``  east  Metal3 404.46        520.38
``rec_tdata[40]``  east  Metal3 405.30        480.90
``rec_tdata[41]``  east  Metal3 406.14        464.94
``rec_tdata[42]``  east  Metal3 406.98
``rec_tdata[43]``  east  Metal3 407.82        424.62
``rec_tdata[44]``  east  Metal3 408.66        405.30
``rec_tdata[45]``  east  Metal3 414.54
``rec_tdata[46]``  east  Metal3 419.58        430.50
``rec_tdata[47]``  east  Metal3 420.42
``rec_tdata[48]``  east  Metal3 421.26        415.38
``rec_tdata[49]``  east  Metal3 422.10        412.86
``rec_tdata[50]``  east  Metal3 422.94        438.06
``rec_tdata[51]``  east  Metal3 423.78        434.70
``rec_tdata[52]``  east  Metal3 424.62        406.14
``rec_tdata[53]``  east  Metal3 425.46        386.82
``rec_tdata[54]``  east  Metal3 426.30        384.30
``rec_tdata[55]``  east  Metal3 427.14        385.98
``rec_tdata[56]``  east  Metal3 427.98        399.42
``rec_tdata[57]``  east  Metal3 428.82        396.90
``rec_tdata[58]``  east  Metal3 429.66
``rec_tdata[59]``  east  Metal3 430.50        393.54
``rec_tdata[60]``  east  Metal3 431.34        423.78
``rec_tdata[61]``  east  Metal3 456.54        522.06
``rec_tdata[62]``  east  Metal3 457.38
``rec_tdata[63]``  east  Metal3 458.22
``rec_tvalid``     east  Metal3 459.06        443.10
``rec_tready``     east  Metal3 459.90        443.94
``est_clk``        south Metal2 1,753.44      1,773.60
``smp_clk``        south Metal2 1,754.40
``apb_clk``        south Metal2 1,758.24
``scan_clk``       south Metal2 1,759.20      1,755.36
``est_rst_n``      south Metal2 1,763.04
``smp_rst_n``      south Metal2 1,764.00      1,748.64
``apb_rst_n``      south Metal2 1,768.80
``apb_psel``       south Metal2 1,810.08
``apb_penable``    south Metal2 1,811.04
``apb_pwrite``     south Metal2 1,812.00
``apb_paddr[0]``   south Metal2 1,812.96
``apb_paddr[1]``   south Metal2 1,813.92
``apb_paddr[2]``   south Metal2 1,823.52
``apb_paddr[3]``   south Metal2 1,825.44
``apb_paddr[4]``   south Metal2 1,827.36
``apb_paddr[5]``   south Metal2 1,828.32
``apb_paddr[6]``   south Metal2 1,829.28      1,819.68
``apb_paddr[7]``   south Metal2 1,830.24      1,821.60
``apb_paddr[8]``   south Metal2 1,831.20      1,818.72
``apb_paddr[9]``   south Metal2 1,832.16      1,822.56
``apb_paddr[10]``  south Metal2 1,833.12      1,826.40
``apb_paddr[11]``  south Metal2 1,834.08      1,824.48
``apb_paddr[12]``  south Metal2 1,835.04      1,820.64
``apb_pwdata[0]``  south Metal2 1,836.00      1,790.88
``apb_pwdata[1]``  south Metal2 1,836.96      1,789.92
``apb_pwdata[2]``  south Metal2 1,837.92      1,797.60
``apb_pwdata[3]``  south Metal2 1,838.88      1,799.52
``apb_pwdata[4]``  south Metal2 1,839.84      1,794.72
``apb_pwdata[5]``  south Metal2 1,840.80      1,781.28
``apb_pwdata[6]``  south Metal2 1,841.76      1,787.04
``apb_pwdata[7]``  south Metal2 1,842.72      1,808.16
``apb_pwdata[8]``  south Metal2 1,843.68      1,793.76
``apb_pwdata[9]``  south Metal2 1,844.64      1,784.16
``apb_pwdata[10]`` south Metal2 1,845.60      1,796.64
``apb_pwdata[11]`` south Metal2 1,846.56      1,804.32
``apb_pwdata[12]`` south Metal2 1,847.52      1,814.88
``apb_pwdata[13]`` south Metal2 1,848.48      1,829.28
``apb_pwdata[14]`` south Metal2 1,849.44      1,832.16
``apb_pwdata[15]`` south Metal2 1,850.40      1,833.12
``apb_pwdata[16]`` south Metal2 1,901.28      1,906.08
``apb_pwdata[17]`` south Metal2 1,902.24
``apb_pwdata[18]`` south Metal2 1,929.12
``apb_pwdata[19]`` south Metal2 1,939.68
``apb_pwdata[20]`` south Metal2 1,951.20
``apb_pwdata[21]`` south Metal2 1,962.72
``apb_pwdata[22]`` south Metal2 1,972.32
``apb_pwdata[23]`` south Metal2 1,980.00
``apb_pwdata[24]`` south Metal2 1,980.96      1,985.76
``apb_pwdata[25]`` south Metal2 1,981.92      1,889.76
``apb_pwdata[26]`` south Metal2 1,984.80
``apb_pwdata[27]`` south Metal2 1,986.72
``apb_pwdata[28]`` south Metal2 1,987.68      1,981.92
``apb_pwdata[29]`` south Metal2 1,988.64      1,949.28
``apb_pwdata[30]`` south Metal2 1,993.44
``apb_pwdata[31]`` south Metal2 1,994.40
``apb_prdata[0]``  south Metal2 1,995.36      1,815.84
``apb_prdata[1]``  south Metal2 1,996.32      1,800.48
``apb_prdata[2]``  south Metal2 1,997.28      1,806.24
``apb_prdata[3]``  south Metal2 1,998.24      1,798.56
``apb_prdata[4]``  south Metal2 1,999.20      1,816.80
``apb_prdata[5]``  south Metal2 2,000.16      1,805.28
``apb_prdata[6]``  south Metal2 2,001.12      1,791.84
``apb_prdata[7]``  south Metal2 2,002.08      1,830.24
``apb_prdata[8]``  south Metal2 2,003.04      1,795.68
``apb_prdata[9]``  south Metal2 2,004.00      1,792.80
``apb_prdata[10]`` south Metal2 2,004.96      1,831.20
``apb_prdata[11]`` south Metal2 2,005.92      1,834.08
``apb_prdata[12]`` south Metal2 2,006.88      1,836.00
``apb_prdata[13]`` south Metal2 2,007.84      1,842.72
``apb_prdata[14]`` south Metal2 2,008.80      1,837.92
``apb_prdata[15]`` south Metal2 2,009.76      1,840.80
``apb_prdata[16]`` south Metal2 2,010.72      1,839.84
``apb_prdata[17]`` south Metal2 2,011.68      1,845.60
``apb_prdata[18]`` south Metal2 2,012.64      1,862.88
``apb_prdata[19]`` south Metal2 2,013.60      1,860.00
``apb_prdata[20]`` south Metal2 2,014.56      1,863.84
``apb_prdata[21]`` south Metal2 2,015.52      1,843.68
``apb_prdata[22]`` south Metal2 2,016.48      1,851.36
``apb_prdata[23]`` south Metal2 2,017.44      1,867.68
``apb_prdata[24]`` south Metal2 2,018.40      1,864.80
``apb_prdata[25]`` south Metal2 2,019.36      1,849.44
``apb_prdata[26]`` south Metal2 2,020.32      1,861.92
``apb_prdata[27]`` south Metal2 2,021.28      1,866.72
``apb_prdata[28]`` south Metal2 2,022.24      1,841.76
``apb_prdata[29]`` south Metal2 2,023.20      1,847.52
``apb_prdata[30]`` south Metal2 2,024.16      1,848.48
``apb_prdata[31]`` south Metal2 2,025.12      1,865.76
``apb_pready``     south Metal2 2,026.08      1,809.12
``apb_pslverr``    south Metal2 2,027.04      1,817.76
``scan_mode``      south Metal2 2,028.00      1,769.76
``scan_en``        south Metal2 2,028.96      1,693.92
``scan_in[0]``     south Metal2 2,029.92      20.64
``scan_in[1]``     south Metal2 2,030.88      21.60
``scan_in[2]``     south Metal2 2,031.84      22.56
``scan_in[3]``     south Metal2 2,032.80      23.52
``scan_in[4]``     south Metal2 2,033.76      24.48
``scan_in[5]``     south Metal2 2,034.72      25.44
``scan_in[6]``     south Metal2 2,035.68      2,070.24
``scan_in[7]``     south Metal2 2,036.64      2,071.20
``scan_out[0]``    south Metal2 2,037.60      1,026.72
``scan_out[1]``    south Metal2 2,038.56      1,020.00
``scan_out[2]``    south Metal2 2,039.52      1,021.92
``scan_out[3]``    south Metal2 2,040.48      1,100.64
``scan_out[4]``    south Metal2 2,041.44      1,097.76
``scan_out[5]``    south Metal2 2,042.40      1,024.80
``scan_out[6]``    south Metal2 2,043.36      1,094.88
``scan_out[7]``    south Metal2 2,044.32      1,028.64
================== ===== ====== ============= ================

.. pin positions end

Power
-----

The block has one supply, VDD and VSS at 1.2 V. Vertical TopMetal1 stripes,
2.2 µm wide, run the full height of the core from about y = 7 to 1,603 µm.
Each net has a stripe every 75.6 µm, and the VDD and VSS stripes alternate
37.8 µm apart. The first VSS stripe is centred at x = 23.2 µm and the first
VDD stripe at x = 61.0 µm, and the last ones at x = 2,064.4 µm (VSS) and
2,026.6 µm (VDD), which gives 28 VSS and 27 VDD stripes. On the layout of
commit 1af2705, two short VDD stripes at x = 17.6 and 765.4 µm, beside the
upper pair of capture SRAMs, cover y = 1,069 to 1,312 µm and 1,364 to 1,603
µm. The stripes are the supply pins of the LEF.

You feed the block from TopMetal2 straps through vias where they cross the
stripes of their net. The static drop of the block was computed with these
assumed straps as its only sources:

* The straps run east to west across the whole block, VDD and VSS
  alternating, one every 100 µm.
* A VDD strap is centred 50 µm above the die's south edge and then every
  200 µm, and a VSS strap 150 µm above it and then every 200 µm, as far as
  the north edge (eight of each).
* Each strap feeds the block at every crossing with a stripe of its net. The
  resistance of the via arrays at the crossings is not included.

The feed points are written into the sign-off configuration from the final
DEF by ``make power-sources``. On the layout of commit 1af2705 they are 220
for VDD and 224 for VSS.

The sign-off command's power and drop checks measured the drop on the
layout of commit 1af2705 from these feed points, at the workload's power of
43.6 mW (about 36 mA) at the typical corner:

====== ================== ============ ====================
rail   block's drop       budget (3%)  share of the budget
====== ================== ============ ====================
VDD    1.02 mV (0.085%)   36 mV        2.8%
VSS    1.49 mV (0.12%)    36 mV        4.2%
====== ================== ============ ====================

The drops of the chip and the block add, so the chip's grid may drop at most
about 35.0 mV on VDD and 34.5 mV on VSS up to the crossings. If your straps
differ from those above, the block's drop has to be computed again with your
crossings as sources.

Clocks
------

========== ========== ================================================
clock      period     inside the block
========== ========== ================================================
est_clk    8.510 ns   through its OCC to the est tree
smp_clk    8.888 ns   through its OCC to the smp tree
apb_clk    20 ns      through the clock mux to the APB tree
scan_clk   40 ns      every tree in shift, the APB tree in capture
========== ========== ================================================

The three functional clocks are asynchronous to each other. smp_clk is
shared with the DDC, and est_clk comes from a clock pad of its own. The
specification limits the insertion delay of est_clk and smp_clk, OCC
included, to 2.7 ns at the slow corner, and their skew within each domain
to 0.6 ns.

For your balancing, the table gives the arrival of each clock at the
registers of each tree, from the block's clock pin, at the slow (1.08 V,
125 C) and fast (1.32 V, -40 C) corners. An arrival is the midpoint of the
early and the late arrival, as the port budgets take it. The figures were
measured by ``make check-clocks`` on the layout of release 1.1 (commit
966f152), in its release run of ``make signoff``.

======== ============ ========= ========= ========================== ==========================
mode     tree         clock     registers slow: min, mean, max (ns)  fast: min, mean, max (ns)
======== ============ ========= ========= ========================== ==========================
func     est          est_clk   3,577     1.372, 1.458, 1.568        0.624, 0.657, 0.675
func     smp          smp_clk   2,880     1.276, 1.306, 1.438        0.572, 0.581, 0.605
func     APB          apb_clk   129       0.602, 0.610, 0.616        0.263, 0.266, 0.269
capture  est          est_clk   3,577     1.372, 1.458, 1.568        0.624, 0.657, 0.675
capture  smp          smp_clk   2,880     1.276, 1.306, 1.438        0.572, 0.581, 0.605
capture  APB          scan_clk  129       1.628, 1.636, 1.642        0.701, 0.704, 0.707
shift    est          scan_clk  3,572     1.381, 1.467, 1.502        0.628, 0.661, 0.679
shift    smp          scan_clk  2,875     1.302, 1.332, 1.349        0.582, 0.591, 0.599
shift    APB          scan_clk  129       1.628, 1.636, 1.642        0.701, 0.704, 0.707
======== ============ ========= ========= ========================== ==========================

In shift, scan_clk arrives at all 6,578 registers that it reaches with a
mean of 1.411 ns at the slow corner and 0.631 ns at the fast one. The five
control flops of each OCC stay on their fast clock in every mode, and the
two flops that record the fall of ``scan_en`` take scan_clk at 1.661 ns
(slow) and 0.704 ns (fast). In func at the slow corner, the SRAM clock pins
arrive at 1.373 to 1.545 ns (est) and 1.286 to 1.303 ns (smp).

The same command checks the limits with the late arrivals, which carry the
5% derate, at the slow corner, on the same layout:

======== ========= ========== ============= ==========
mode     domain    clock      insertion     skew
======== ========= ========== ============= ==========
func     est       est_clk    1.646 ns      0.206 ns
func     smp       smp_clk    1.510 ns      0.169 ns
capture  est       est_clk    1.646 ns      0.206 ns
capture  smp       smp_clk    1.510 ns      0.169 ns
shift    est       scan_clk   1.632 ns      0.182 ns
shift    smp       scan_clk   1.416 ns      0.049 ns
======== ========= ========== ============= ==========

Port budgets
------------

Each budget is the time that the chip may use outside the block. An input
delay is the time from the reference clock edge to the data at the block's
pin, and an output delay is the time that the data needs outside the block
before the next reference edge. The constraints refer every port to the mean
arrival of its clock at the block's registers, not to the clock at the
block's pin. Every minimum delay is 0 ns.

=========================================== ============ =============== ===============
ports                                       clock        input (max)     output (max)
=========================================== ============ =============== ===============
``ddc_tdata``, ``ddc_tvalid``               smp_clk      4.0 ns          
``acq_arm``, ``acq_holdoff``                smp_clk      5.78 ns         
``acq_trigger``, ``acq_index``,             smp_clk                      5.78 ns
``acq_desc``
``rec_tready``                              est_clk      3.4 ns          
``rec_tdata``, ``rec_tvalid``               est_clk                      3.4 ns
``apb_psel``, ``apb_penable``,              apb_clk      10 ns           
``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,             apb_clk                      10 ns
``apb_pslverr``
``scan_mode``, ``scan_en``, ``scan_in``     scan_clk     20 ns           
``scan_out[3:0]``                           est_clk                      4.255 ns
``scan_out[7:4]``                           smp_clk                      4.444 ns
``est_rst_n``                               est_clk      4.255 ns        
``smp_rst_n``                               smp_clk      4.444 ns        
``apb_rst_n``                               apb_clk      10 ns           
=========================================== ============ =============== ===============

The table holds for func mode. In capture the APB ports and ``apb_rst_n``
take scan_clk with 20 ns, and the rest stays as in func. In shift every port
takes scan_clk with 20 ns, ``scan_out`` and the resets included. The delay
of ``scan_mode`` times nothing, because every mode holds it constant. That of
``scan_en`` is timed in shift, the mode in which it changes (see Test
modes).

The reference is the clock at the register of the domain whose arrival is
nearest the domain's mean. In the SDC views it is named on every port delay
by ``-reference_pin``. In the views of the layout of commit 1af2705 these
registers are ``u_evm.root_q[9]`` (est_clk), ``u_trigger.pair_low_q[28]``
(smp_clk), ``u_apb_regs.prdata_q[5]`` (apb_clk) and, in func,
``u_occ_est.shift_done_q`` (scan_clk). In capture scan_clk refers to
``u_apb_regs.pready_q`` and in shift to ``u_correlator.term_i_q[156]``,
because there it reaches every tree.

This means for the chip that a neighbour's register must see the clock edge
at the block's mean arrival to get the whole budget. For smp_clk on the
layout of commit 1af2705 that is 1.268 ns (slow) or 0.566 ns (fast) after
the edge at the block's smp_clk pin. You can balance the neighbour's tree to
that arrival, or take the difference from your side of the budget. A
neighbour clock that arrives earlier than the block's mean gains that time
on an input and loses it on an output, and one that arrives later does the
reverse, with the opposite effect on hold. This matters most on the acq
ports, whose budgets leave the block less than 3 ns in each direction.

Use the SDC view of the final layout, so that the reference pins and the
arrivals come from the same layout as the Liberty views.

Resets
------

``est_rst_n``, ``smp_rst_n`` and ``apb_rst_n`` are asynchronous and active
low, and each one resets one clock domain. They can be asserted in any order
and at any time. Each must be held low for at least 100 ns, which is five
apb_clk cycles and more than eleven est_clk and smp_clk cycles. What each
reset alone does is given in the specification.

In func mode every reset is asserted at once in its own domain, except in the
est pipeline, which takes ``est_rst_n`` at the next est_clk edge. Every reset
is released through a two-flop synchronizer. Each other domain keeps a copy of
it in a register of its own clock, which takes the assertion at that clock's
next edge and the release two edges after the reset rises, so you need not
time either edge against any clock. The constraints still bound the spread of
the release to one period of the domain's clock. Each reset port has an input
delay of half its domain's period, counted from the mean clock arrival at the
registers like every other input delay. A maximum delay from the port ignores
the tree at its capture end, so it is the period plus the mean arrival (9.977
ns for ``est_rst_n``, 10.156 ns for ``smp_rst_n`` and 20.617 ns for
``apb_rst_n`` on the layout of commit 1af2705). The release then has half a
period inside the block. There is no removal check.

In scan mode the synchronizers are bypassed and each reset pin reaches every
flop of its domain directly, so the tester controls the resets. In shift
every reset is timed on scan_clk with 20 ns, and in capture ``est_rst_n``
and ``smp_rst_n`` are timed on their fast clocks. Hold all three high
through shift and capture. ``est_rst_n`` and ``smp_rst_n`` also clear the
request logic of their OCC.

Test modes
----------

======== ========= ======= =============================================================
mode     scan_mode scan_en clocks
======== ========= ======= =============================================================
func     0         0       est_clk, smp_clk, apb_clk
shift    1         1       scan_clk at 25 MHz on every chain, est_clk and smp_clk running
capture  1         0       two pulses of each fast clock, APB domain on scan_clk
======== ========= ======= =============================================================

``scan_mode`` is static. Set it high for the whole test and low in
functional use. In scan mode each OCC passes scan_clk to its tree while
``scan_en`` is high, and the clock mux puts the APB tree on scan_clk. The
functional clock gates are open while ``scan_en`` is high.

``scan_in`` has an input budget of 20 ns on scan_clk, counted from the mean
arrival, so you change it in the first half of the scan_clk period after a
rising edge. The chain outputs change after a rising edge and are valid
within half a period.

``scan_en`` has the same budget, and it is timed in shift at every scan
flop, at both OCC scan gates, at the two flops that record its fall and at
the test enables of the four functional clock gates, because these all run
on scan_clk in shift. Each change is checked for hold against the scan_clk
rise before it and for setup against the rise after it. The capture pulses
start at least three fast-clock cycles after the rise at which an OCC
records the fall, so the setup check at that rise also covers the capture.
The window at the pin is the mean arrival of scan_clk in shift plus 0 to
20 ns. On the layout of commit 966f152 it is 1.428 to 21.578 ns after a
rising edge of scan_clk at the block's pin at the slow corner and 0.641 to
20.709 ns at the fast corner. Change ``scan_en`` between 1.5 and 20.5 ns
after a rising edge at the pin, which lies inside both. ``make scan-enable-timing`` gave these worst slacks
on that layout:

========================== ===== ============ ============ ============ ============
pins                       count setup, slow  hold, slow   setup, fast  hold, fast
========================== ===== ============ ============ ============ ============
scan flop enables (SCE)    6,537 14.875 ns    0.696 ns     17.136 ns    0.265 ns
OCC scan gates (GATE)      2     15.211 ns    3.132 ns     17.265 ns    1.314 ns
OCC recording flops (D)    2     16.833 ns    1.236 ns     17.954 ns    0.515 ns
clock gate test enables    4     14.184 ns    2.008 ns     16.853 ns    0.819 ns
========================== ===== ============ ============ ============ ============

In shift, est_clk and smp_clk must keep running, because each OCC
synchronizes the fall of ``scan_en`` to its fast clock and its request logic
must return to idle between captures. The OCCs give no fast pulse while
``scan_en`` is high.

For a capture, you drop ``scan_en`` and hold it low for at least three
scan_clk periods (120 ns). Each OCC records the low ``scan_en`` at the next
rising edge of scan_clk, which comes at most 40 ns after the fall,
synchronizes it to its fast clock, and then gives exactly two pulses of that
clock, a launch and a capture pulse one period apart at full rate. The
pulses of both OCCs end at most 84.4 ns after the fall of ``scan_en``, so at
least 35 ns separate the capture pulse from the next shift pulse. The APB
domain takes every scan_clk rise while ``scan_en`` is low as a capture edge,
which is three edges in the shortest window. Each capture needs its own fall
and rise of ``scan_en``.

Scan chains
-----------

The block has eight chains, from ``scan_in[n]`` to ``scan_out[n]``. The
counts are those of the layout of commit 1af2705.

===== ========== ===============================================================
chain flops      contents, from ``scan_in``
===== ========== ===============================================================
0-3   885 or 886 est flops
4     748        126 APB flops, the lock-up latch, then 622 smp flops
5-7   749        smp flops
===== ========== ===============================================================

A load takes as many shift cycles as the longest chain (886), which is 8.4%
above the mean of 817.1. The order of the flops in each chain follows the
placement, so you must read it from the routed netlist of the final layout.

Chain 4 crosses from the APB tree to the smp tree. The lock-up latch
``scan_lockup_4`` (sg13g2_dllrq_1, RESET_B tied high) sits between its last
APB flop and its first smp flop. Its gate is on the clock net of the APB
tree, and it is transparent while that clock is low. It takes the bit of the
last APB flop while scan_clk is low and holds it through the rising edge at
which the first smp flop samples, so it adds no shift cycle, and the bit
that the last APB flop takes at one rising edge enters the first smp flop at
the next. Your test tool must model it as a lock-up latch on the APB clock.
``make lockup-timing`` on the layout of commit 1af2705 gave a hold margin
of 21.016 ns (slow) and 20.353 ns (fast) from the latch to the first smp
flop in shift, about half a scan_clk period, and 0.388 ns and 0.132 ns from
the last APB flop into the latch.

OCC results
-----------

``make occ-timed`` simulates both OCCs on the final netlist with the routed
delays of the slow and the fast corner. It runs functional mode, 20 shift
pulses and 96 capture requests, with the fall and the rise of ``scan_en``
at 12 offsets from 1.5 to 20.5 ns after the scan_clk rise at the pin (the
window of Test modes, five of the offsets in its first ns) and 8 phases of
the fast clocks, and then functional mode again. Up to the layout of commit
1af2705 the offsets ran from 0.5 to 39.5 ns, and up to release 1.0 from 5 to
39.5 ns. It passes when every request gives exactly two fast
pulses one period apart, shift gives no fast pulse, and no pulse is cut at
either handover.

============ ========= ============================== ========= ========= ==========
layout       corner    result                         high      low       period
============ ========= ============================== ========= ========= ==========
f587dbd      slow      pass, est and smp              4.301 ns  4.209 ns  8.510 ns
                                                      4.488 ns  4.400 ns  8.888 ns
f587dbd      fast      pass, est and smp              4.272 ns  4.238 ns  8.510 ns
                                                      4.460 ns  4.428 ns  8.888 ns
1af2705      slow      fail, 61 failure lines         4.301 ns  0.424 ns  8.510 ns
                                                      4.493 ns  0.184 ns  8.888 ns
1af2705      fast      pass, est and smp              4.272 ns  4.238 ns  8.510 ns
                                                      4.462 ns  4.426 ns  8.888 ns
dfa1975      slow      pass, est and smp, window      4.301 ns  4.209 ns  8.510 ns
                       from 5 ns                      4.493 ns  4.395 ns  8.888 ns
dfa1975      fast      pass, est and smp, window      4.272 ns  4.238 ns  8.510 ns
                       from 5 ns                      4.462 ns  4.426 ns  8.888 ns
966f152      slow      pass, est and smp, window      4.300 ns  4.210 ns  8.510 ns
                       from 1.5 ns                    4.492 ns  4.396 ns  8.888 ns
966f152      fast      pass, est and smp, window      4.272 ns  4.238 ns  8.510 ns
                       from 1.5 ns                    4.463 ns  4.425 ns  8.888 ns
============ ========= ============================== ========= ========= ==========

The phases are the narrowest at the output of each OCC (est above smp). The
results of commit f587dbd are those of the run record OCC pulses on the
routed layout, those of commit 1af2705 are in the run record Integration
checks on the layout of commit 1af2705, and those of commit 966f152 in the
run record Timing of scan_en. On the layout of commit 1af2705 at
the slow corner, the requests with ``scan_en`` falling 0.5 or 2.5 ns after
the rise of scan_clk at the pin failed in six of the eight phase steps, and
every request from 5 ns on passed. A change of ``scan_en`` that early
reaches the flop that records the fall (about 1.1 ns from the pin) just before
scan_clk does (1.685 ns), so it lies outside any window that a synchronous
input can have. The window then started at 5 ns, and it now follows from the
timed budget of ``scan_en``. The layout of commit
dfa1975, which differs from that of 1af2705 only by the buffer on
smp_rst_n, passes the sweep over the window at both corners. The flop that records the fall in each
OCC missed its setup check 16 times, by 72 ps each, its output became
unknown, and both OCC outputs went unknown and gave pulses of 20 to 38 ns.
The timing checks of each OCC's first synchronizer stage are left out of
both runs, because its input is asynchronous by design.

Constraints of the three modes
------------------------------

The constraints are one top file a mode, which sources the shared files by
clock and interface:

======== ================================ =============================================
mode     case analysis                    what is timed
======== ================================ =============================================
func     ``scan_mode`` 0, ``scan_en`` 0   est_clk, smp_clk and apb_clk with the port
                                          budgets of the table above, and the crossings
capture  ``scan_mode`` 1, ``scan_en`` 0   est_clk and smp_clk at full rate, the APB
                                          domain and its ports on scan_clk
shift    ``scan_mode`` 1, both fast clock every chain on scan_clk, every port on
         gates held off                   scan_clk with 20 ns, ``scan_en`` included
======== ================================ =============================================

Every mode sets the four clocks at their periods, a setup uncertainty of 3%
of each period (0.256, 0.267, 0.6 and 1.2 ns) and a hold uncertainty of
50 ps, derates of 5% early and late on cells and nets, a driving cell
sg13g2_buf_4 at every input and a load of 10 fF at every output.

The crossings between asynchronous clocks have a maximum delay of one
est_clk period (8.51 ns), ignoring the trees, and no hold check. The
capture request of the smp OCC, from scan_clk to smp_clk, has one smp_clk
period. In func and capture the scan input of every scan flop is not timed,
because it is read only while ``scan_en`` is high. ``scan_en`` is free in
shift, where it changes, and held low in func and capture, because it stays
low in capture from the scan_clk rise that records its fall until after the
last pulse. The shift mode holds both OCCs' fast gates off at their enable
pins, because the pulse counters that drive them run on the free fast
clocks, which a constant on the ports does not reach, and open the gates
only after a recorded fall of ``scan_en``.

Hand-off views
--------------

``make views`` writes the views of the final layout into build/flow/views,
next to the final netlist (build/flow/5_final.v, with supplies in
5_final_pg.v), the parasitics (5_final.spef) and the GDS (5_final.gds):

============================ ===============================================
view                         content
============================ ===============================================
bmt.lef                      abstract: outline, signal pins with antenna
                             values, VDD and VSS stripes on TopMetal1, and
                             Metal1 to TopMetal1 blocked over the whole die
bmt_func.sdc, bmt_shift.sdc, the constraints of each mode, flat, with the
bmt_capture.sdc              propagated clocks of the built trees
bmt_slow.lib, bmt_typ.lib,   a timing model of the block in func mode at the
bmt_fast.lib                 slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
                             fast (1.32 V, -40 C) corners
============================ ===============================================

Each Liberty model is written in a session of its own, with only its
corner's libraries loaded, so that no delay of another corner enters it, and
without the driving cell of the inputs, so that its arcs hold no delay of a
driver outside the block. Its wires are those of the hand-off SPEF, the
nominal extraction of the kit's rules, which have one corner only. The models
leave out the path exceptions that have ``-through`` or ``-to``, so they may
be tighter than the block. The exceptions stand in the SDC.

The models keep the block's 5% derates in the setup and hold checks of their
inputs, because a top cannot apply them to the paths inside those checks.
Their clock-to-output arcs hold the nominal delays. You must set the 5% cell
derate at the top (``set_timing_derate -cell_delay``), which then applies to
the block's delay arcs as to your own cells, and you should not derate the
block's checks again with ``-cell_check``. The models hold no clock
uncertainty, so the top's own applies.

In the SDC views, every port delay names its reference pin as described in
Port budgets. The func view gives the same port slacks as the block's own
constraints.

The views of the revised RTL's first layout (flow of commit 2b4a09f) were
read back by the layout tool: the LEF as a block of 2,091.84 by 1,610.28 µm
with 238 pins, and each Liberty file as one cell. No chip-level timing has
been run with them.

What the views leave out
------------------------

Each view describes one part of the block, and you must take the rest from
the others:

============ ===============================================================
view         left out
============ ===============================================================
Liberty      shift and capture modes (the models are of func mode alone);
             path exceptions with ``-through`` or ``-to``, which stand only
             in the SDC; the crossings between est_clk, smp_clk and apb_clk,
             which are asynchronous; the driving cells of the block's own
             sign-off; the derates of the clock-to-output arcs and the clock
             uncertainty, which the top sets; wire corners other than the
             nominal extraction
SDC          nothing of the block's constraints, but every port delay is
             referred to a register of this layout's trees, so it holds only
             for this layout
SPEF         one extraction corner (nominal), because the kit's rules have
             no other; the slow and fast timing use it with their own cells
LEF          the placement inside the block, since Metal1 to TopMetal1 are
             blocked over the whole die
netlist      the fill cells, which are in the GDS only
============ ===============================================================

``make views-check`` reads the views back. It links each Liberty model with
the LEF in a small top that instantiates the block, and compares the model's
port arcs with the flat timing of the routed block at the same corner. Both
sides time every data port at zero external delay against the bare clock at
the block's pin, with ideal ports and the sign-off derates of 5%. An arc
fails when it differs by more than 50 ps (the spread of the model's tables
against the flat paths that one arc stands for). On the revised RTL's first
layout every arc agreed:

========= ============ ==================== ============================
corner    arcs         largest difference   where
========= ============ ==================== ============================
slow      422          13 ps                setup of ``apb_paddr[2]``
typical   422          12 ps                setup of ``apb_paddr[2]``
fast      422          8 ps                 setup of ``apb_paddr[2]``
========= ============ ==================== ============================

``make views-check-bad`` moves the clock-to-output arcs of ``acq_trigger``
and the setup and hold checks of ``acq_holdoff`` in a copy of the slow model
by 0.2 ns, and the check must fail on exactly those four arcs. ``make
signoff`` runs the read-back on every final layout. The check does not
compare the reset inputs, the scan ports or the models' clock tree arcs, and
it uses one point of each table (zero input slew and zero output load). The
run record Read-back of the hand-off views gives the cause of the earlier
differences and the figures before and after.

Known limits
------------

* Release 1.1 is signed off on the layout of commit 966f152 (run record
  Release 1.1). The release run skips the kit's extra DRC rules on a design
  of this size. They ran on the same layout in a run of their own (same
  record). Density is not checked, since the block has no fill.
* The SDC views and their reference pins hold only for the layout that they
  were written from. ``make signoff`` writes and reads back the views of its
  own layout; on the layout of release 1.1 the largest difference was 5 ps
  (slow and typical) and 3 ps (fast), against 50 ps.
* 190 pins moved since release 1.0 (Pin positions).
