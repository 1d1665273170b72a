Fixed pin positions
===================

Up to release 1.0 the pin script gave each port its edge and layer, and the
pin placer chose the position along the edge from the placement, so any
rebuild could move a pin that the chip had routed to. The floorplan now
places every pin with ``place_pin`` at the position of the pin table
(flow/pins.tsv), and the floorplan check holds each pin to it. This record
gives how the table was made from release 1.0, the rebuild with it (layout
inputs of commit dd45638), and the figures before and after.

Pins of release 1.0
-------------------

``scripts/pin_table.tcl`` read the pins of the final DEF of release 1.0
(layout of commit dfa1975). Of the nine buses, only ``scan_in`` was in bit
order along its edge::

    bus ddc_tdata    32 bits, out of order, 302 of 496 bit pairs reversed
    bus acq_index    11 bits, out of order, 33 of 55 bit pairs reversed
    bus acq_desc     16 bits, out of order, 18 of 120 bit pairs reversed
    bus rec_tdata    64 bits, out of order, 1442 of 2016 bit pairs reversed
    bus apb_paddr    13 bits, out of order, 32 of 78 bit pairs reversed
    bus apb_pwdata   32 bits, out of order, 51 of 496 bit pairs reversed
    bus apb_prdata   32 bits, out of order, 85 of 496 bit pairs reversed
    bus scan_in       8 bits, in rising bit order
    bus scan_out      8 bits, out of order, 11 of 28 bit pairs reversed

The acq and rec groups were mixed on the east edge, and the scan pins were
spread over the whole south edge, from ``scan_in[0]`` at x = 20.64 µm to
``scan_in[7]`` at x = 2,071.20 µm::

    groups acq and rec interleave on the right edge between 353.22 and 403.62 um
    groups clocks and resets interleave on the bottom edge between 1754.40 and 1768.80 um
    groups clocks and scan interleave on the bottom edge between 1754.40 and 1773.60 um
    groups apb and scan interleave on the bottom edge between 1781.28 and 1994.40 um
    groups resets and scan interleave on the bottom edge between 1748.64 and 1768.80 um

So ``scan_in`` could not keep its positions either, because the scan group
must follow the APB group on the south edge.

The table puts every edge in the order of the interface's port table, going
up the west and east edges and east along the south edge, with every bus in
rising bit order. Within the stretch of each edge that release 1.0 used, a
search over the tracks (two tracks apart at least) keeps the most pins that
this order allows at their old positions, and then moves the others the
least distance in total. 46 pins kept their place and 190 moved::

    left edge: 33 pins on Metal3, 5 kept in place, 28 moved
    right edge: 96 pins on Metal3, 17 kept in place, 79 moved
    bottom edge: 107 pins on Metal2, 24 kept in place, 83 moved

The scan pins moved farthest (``scan_in[0]`` to ``scan_in[5]`` by
2,009.28 µm, ``scan_out`` by 940 to 1,019 µm), then ``ddc_tvalid`` (445.20
µm) and ``ddc_tdata[0]`` to ``[3]`` and ``[16]`` to ``[19]`` (386 to 411
µm). The clocks and resets stay within 20.16 µm of their old places. The
integration notes list every pin with its old position.

Global route
------------

The first ``make final`` stopped at the global route::

    global route overflow: 1 gcell edges over their adjusted capacity
    Error: global_route.tcl, 52 global routes overflow; see build/flow/reports/4_3_congestion.rpt

The first route had ended with one horizontal edge at the south-west corner
of the keep-out of ``u_reference.u_ref1`` (x = 1,656 to 1,663 µm, y = 842
to 850 µm) at 19 tracks against an adjusted capacity of 18. The repairs and
the incremental routes after it found no overflow, but the router wrote the
stored marker of the first route into their reports::

    [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category "Global route" are from an earlier global route; build/flow/reports/4_3_congestion.rpt, this route's congestion report, holds those old markers.

In the routes that the stage left, 18 nets cross that edge (4 on Metal3, 14
on Metal5), and ``check_routability`` on the repaired placement routed clean.
The stage now drops the markers of the earlier routes before its last
routing call (commit dd45638). The check still stops on an overflow that
the last route leaves: with the Metal3 and Metal5 adjustments raised to 0.80
and 0.60 in a copy of the stage, it stopped with 2,421 edges. That copy was
not kept.

Results
-------

``make final`` at the Makefile's thread counts took 3 minutes 41 seconds from
the floorplan to the global route and 2 minutes 47 seconds from the global
route to the GDS. The figures are the flow's own, setup at the slow corner
and hold at both corners after the routed hold repair, with 5% derates.

=============================== ============================ ============================
figure                          release 1.0 (dfa1975)        fixed pins (dd45638)
=============================== ============================ ============================
pins at the position of 1.0     236                          46
overflow after the first route  0 edges                      1 edge, cleared by the repairs
overflow before routing         0 edges                      0 edges
router violations and antennas  0 and 0                      0 and 0
setup, func                     +0.366 ns                    +0.800 ns
setup, capture                  +0.366 ns                    +0.752 ns
setup, shift                    +7.338 ns                    +7.286 ns
hold slow, every mode           +0.256 ns                    +0.323 ns
hold fast, every mode           +0.102 ns                    +0.108 ns
design area                     1,896,905 µm² (57%)          1,920,741 µm² (58%)
routed wire length              3,236,575 µm                 3,260,683 µm
est_clk insertion and skew      1.632 ns, 0.188 ns           1.906 ns, 0.237 ns
smp_clk insertion and skew      1.512 ns, 0.316 ns           1.359 ns, 0.209 ns
=============================== ============================ ============================

``make check-floorplan`` passed on the stitched placement and on the final
database (``236 pins at their positions and layers of the pin table``), and
failed with 190 misplaced pins on the stitched placement of release 1.0.
``make check-floorplan-bad`` failed the bad floorplan on every known fault,
the pin moved four tracks along its own edge and a pin put on another layer
included::

    FAIL pin apb_psel is on 'Metal4', not Metal2 as in the pin table
    FAIL pin rec_tready is at y = 461.580 um on the right edge, not 459.90 um as in the pin table

The clock figures are those of ``make check-clocks``, which passed.

Wider band west of the column
-----------------------------

The same pins with the free ``scan_en`` in shift (commit 9f6231f's
constraints) gave other repairs, and the last global route stopped the stage
on two edges beside the halo of ``u_reference.u_ref1``, 1 track over an
adjusted capacity of 19 each::

    violation type: Vertical congestion
    	comment: capacity:19 usage:20 congestion:1
    	bbox = (1648.8000, 950.4000) - (1656.0000, 957.6000) on Layer -
    global route overflow: 2 gcell edges over their adjusted capacity

These edges lie in the cell-free band west of the SRAM column, which was
10 µm wide, where the nets into the column's channels run north and south.
The band was tried at 15 and 20 µm, each from the floorplan to the global
route. 15 µm routed with no overflow (func setup +0.285 ns, hold +0.098 ns
at the fast corner at global route). 20 µm left 17 edges over, in the strip
between the column and the east edge of the die (x = 2,080.8 to 2,091.8 µm,
y = 842 to 965 µm, 31 tracks against 31), and was dropped. The band is now
15 µm (commit 966f152), and the layout of that commit routed with no router
violation and no antenna violation, setup +0.473 ns and hold +0.110 ns
after the routed hold repair. The release of this layout is recorded in the
run record Release 1.1 and in the Release notes.

Not run
-------

The sign-off command was not run on the layout of commit dd45638, nor were the views, the
OCC, scan, X and latency simulations, the equivalence check and the early
sign-off. The release figures that the README and the integration notes
gave at the time (sign-off slack, port references, clock arrivals) belonged
to the layout of release 1.0 and were not measured again.
