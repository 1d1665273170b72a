Integration
===========

`bmt` is one flat hard block, placed between the digital down-converter and
the acquisition controller. It uses Metal1 to Metal5 for signals and Metal5
and TopMetal1 for its power grid, and leaves TopMetal2 to the chip. The core
is 2,072.64 by 1,595.16 µm in a die of 2,091.84 by 1,610.28 µm, wide east
to west. The outline in the LEF view of the hand-off is the one to use.

Pins
----

================ ====== ===================================================== =====
edge             layer  ports                                                 count
================ ====== ===================================================== =====
west             Metal3 ``ddc_tdata[31:0]``, ``ddc_tvalid``                   33
east             Metal3 ``acq_trigger``, ``acq_index[10:0]``,                 96
                        ``acq_desc[15:0]``, ``acq_arm``, ``acq_holdoff``,
                        ``rec_tdata[63:0]``, ``rec_tvalid``, ``rec_tready``
south            Metal2 ``est_clk``, ``smp_clk``, ``apb_clk``, ``scan_clk``,  107
                        ``est_rst_n``, ``smp_rst_n``, ``apb_rst_n``,
                        ``apb_*``, ``scan_*``
================ ====== ===================================================== =====

The west pins lie south of the capture SRAMs, and the east pins south of the
SRAM column in the north-east corner. On the south edge smp_clk is in the west
half and est_clk in the east half. The exact positions are in the LEF view.
Every input drives one buffer or register next to its pin, and every output
comes from one.

Clocks
------

========== ========== =============================================================
clock      period     inside the block
========== ========== =============================================================
est_clk    8.510 ns   through its OCC, at most 2.7 ns from the port to any sink,
                      with 0.6 ns of skew
smp_clk    8.888 ns   through its OCC, at most 2.7 ns from the port to any sink,
                      with 0.6 ns of skew
apb_clk    20 ns      through the clock mux
scan_clk   40 ns      every chain in shift, the APB domain in capture
========== ========== =============================================================

The three functional clocks are asynchronous to each other. smp_clk is
shared with the DDC, and est_clk comes from a clock pad of its own. The
Liberty view gives the insertion delay that the block measured on its own
layout.

Port budgets
------------

========== ========= ============ ==============================================
ports      clock     budget       referred to
========== ========= ============ ==============================================
``ddc_*``  smp_clk   input 4.0 ns smp_clk at the block's pin
``acq_*``  smp_clk   5.78 ns in   a clock that arrives with the block's own
                     and out      insertion delay, so the controller's smp_clk
                                  must be balanced to the block's mean arrival
``rec_*``  est_clk   3.4 ns in    est_clk at the block's pin
                     and out
``apb_*``  apb_clk   10 ns in     apb_clk at the block's pin
                     and out
``scan_*`` scan_clk  20 ns in     scan_clk at the block's pin
                     and out
========== ========= ============ ==============================================

The budgets are the time that the chip may use outside the block. Because the
acq budgets are referred to the balanced clock, you must give the
acquisition controller's smp_clk the insertion delay that the block's Liberty
view states, or take the difference from the chip's side of the budget.

Power
-----

The block has one supply, VDD and VSS at 1.2 V, on vertical TopMetal1 stripes
that run the full height of the core. A VDD and a VSS stripe, 4 µm wide, come
every 100 µm. The stripes are the supply pins.

The static drop of the block (3% on each rail) is computed with these
assumed TopMetal2 straps of the chip as its only sources:

* The straps run east to west across the whole block, VDD and VSS
  alternating.
* A VDD strap is centred 50 µm above the block's south edge and then every
  200 µm, and a VSS strap 150 µm above it and then every 200 µm, as far as the
  north edge.
* Each strap feeds the block through a via array wherever it crosses a
  TopMetal1 stripe of its net.

If the chip's straps differ from this, the static drop has to be computed
again. The drop in the chip's own grid, up to those crossings, comes on top of
the block's 3%, so the chip must budget it from its own share.

Resets
------

``est_rst_n``, ``smp_rst_n`` and ``apb_rst_n`` are asynchronous and active
low, and each one resets one clock domain. They can be asserted in any order
and at any time. The minimum length of each reset, and what each reset alone
does, are given in the specification.

Scan and test modes
-------------------

======== ========= ======= =============================================================
mode     scan_mode scan_en clocks
======== ========= ======= =============================================================
func     0         0       est_clk, smp_clk, apb_clk
shift    1         1       scan_clk at 25 MHz on every chain, est_clk and smp_clk running
capture  1         0       two pulses of each fast clock, APB domain on scan_clk
======== ========= ======= =============================================================

``scan_mode`` is static. The block has eight chains, from ``scan_in[n]`` to
``scan_out[n]``. The counts are those of the routed layout of the frozen RTL.

===== ========== ===============================================================
chain flops      contents, from ``scan_in``
===== ========== ===============================================================
0-3   854 or 855 est flops
4     748        126 APB flops, a lock-up latch, then 622 smp flops
5-7   749        smp flops
===== ========== ===============================================================

A load takes as many shift cycles as the longest chain (855). The lock-up
latch is open while scan_clk is low and adds no shift cycle, so the bit that
the last APB flop takes at one rising edge enters the first smp flop at the
next. The order of the flops in each chain follows the placement, so you must
read it from the routed netlist. In shift
est_clk and smp_clk must keep running, because the OCCs watch ``scan_en`` on
them. For a capture, you hold ``scan_en`` low for at least three scan_clk
periods. Each OCC then gives exactly one launch and one capture pulse of its
fast clock, and the APB domain captures on scan_clk. While ``scan_mode`` is
high, the reset synchronizers are bypassed, so the tester controls the
resets.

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
                             Metal1 to Metal5 blocked over the whole die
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

In the SDC views, every port delay names as its reference pin the register
nearest its clock's mean arrival on this layout, as the block's constraints
do once the tree is built. The func view gives the same port slacks as the
block's own constraints.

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
LEF          the placement inside the block, since Metal1 to Metal5 are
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
by 0.2 ns, and the check must fail on exactly those four arcs. ``make signoff`` runs the read-back on every final layout.
The check does not compare the reset inputs, the scan ports or the models'
clock tree arcs, and it uses one point of each table (zero input slew and
zero output load). The run record Read-back of the hand-off views gives the
cause of the earlier differences and the figures before and after.

Clock insertion delay
---------------------

``make check-clocks`` measured the trees of the layout of commit f587dbd at
the slow corner, from the clock port through the OCC to every sink:

======== ========== ============ ============================= ==========
mode     domain     clock        registers (ns)                skew (ns)
======== ========== ============ ============================= ==========
func     est        est_clk      1.469 to 1.653                0.203
func     smp        smp_clk      1.379 to 1.559                0.231
capture  est        est_clk      1.469 to 1.653                0.203
capture  smp        smp_clk      1.379 to 1.559                0.231
shift    est        scan_clk     1.480 to 1.605                0.145
shift    smp        scan_clk     1.574 to 1.635                0.112
======== ========== ============ ============================= ==========

The SRAM clock pins arrive at 1.449 to 1.503 ns on est_clk and 1.328 to
1.431 ns on smp_clk in func mode. Every figure is within the limits of
2.7 ns and 0.6 ns.

OCC results
-----------

Both OCCs were simulated on the final netlist of commit f587dbd with the
routed delays of the slow and the fast corner. At each corner and for each
OCC, all 96 capture requests gave exactly two fast pulses, one period apart,
shift gave no fast pulse, and no pulse was cut at either handover. The
narrowest phases at the OCC output were:

======== ========= ========= ========= ==========
OCC      corner    high      low       period
======== ========= ========= ========= ==========
est      slow      4.301 ns  4.209 ns  8.510 ns
smp      slow      4.488 ns  4.400 ns  8.888 ns
est      fast      4.272 ns  4.238 ns  8.510 ns
smp      fast      4.460 ns  4.428 ns  8.888 ns
======== ========= ========= ========= ==========

The timing checks of each OCC's first synchronizer stage are left out of
that run, because its input is asynchronous by design. The run record on the
routed OCCs gives the details.
