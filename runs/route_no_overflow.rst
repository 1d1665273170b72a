Routing without overflow
========================

Before detailed routing starts, global routing must end with no gcell edge
over its adjusted capacity. The routed layout of ``route_n24`` (commit
aebe571) did not: after antenna repair two edges stayed one track over.

Diagnosis
---------

The router's congestion report named two vertical edges. One, with a
capacity of 9 and a demand of 10, lay at x = 691 to 698 um, y = 1,080 um,
in the gap between the west and east columns of capture SRAMs, which was
one halo (10 um, 9.55 um once snapped to the site grid) wide. That gap and
the die margin are the only ways from the south into the channel between the
facing capture SRAMs, whose pins lie on the channel's edges; the nets on the
edge were wrapper registers of the capture unit. The other edge lay in the
west halo of u_ref1, at the tightest area of the die (112% of what detailed
routing can fill, at x = 1,613 to 1,642 um, y = 893 to 922 um).

Tried and dropped
-----------------

A Metal2 adjustment of 0.25 in place of 0.30 (commit 05f1e59 with that one
change, stages from the clock tree on, four threads) ended with four edges
over, all in the same gap (capacity 9, demand 10): more Metal2 elsewhere
drew more wires to the gap.

Fix
---

The east capture column now sits two halos from the west one, so the halos
abut and the gap is about 20 um (19.63 um on the site grid), which is also
the stack width of 1,401 um that the specification gives. The rest of the
floorplan is unchanged. The global-route stage now counts the edges in the
router's congestion report after its last routing call and stops with an
error when any edge is left. On the old floorplan (the same stage script,
four threads) it stopped with::

    global route overflow: 2 gcell edges over their adjusted capacity
    Error: global_route.tcl, 52 global routes overflow; see build/flow/reports/4_3_congestion.rpt

Result
------

``make final`` at commit 7fb09f9 (four threads up to detailed placement,
eight from the clock tree on, 7 minutes 8 seconds from the floorplan):

======================= ========= ========== ========= ========= ========= ============
stage                   func      capture    shift     hold slow hold fast overflow
======================= ========= ========== ========= ========= ========= ============
tree, before repair     +0.094    +0.094     +7.341    -1.296    -0.674    n/a
repair behind the tree  +0.413    -0.705     +7.341    +0.170    +0.101    n/a
after global repair     +0.234    +0.234     +7.348    +0.220    +0.101    0 edges
detailed route          +0.280    +0.280     +7.354    +0.089    +0.028    0 DRC
routed hold repair      +0.280    +0.280     +7.354    +0.279    +0.098    0 DRC
======================= ========= ========== ========= ========= ========= ============

Figures are the flow's own, setup at the slow corner and hold at both, with
5% derates. The first global route ended with no overflow after four rounds,
and each incremental route after it left none. Detailed routing ended with
no violation and no antenna net: 2,960,881 um of wire and 509,318 vias, on
Metal2 to Metal5. A picture of this routed layout was committed with this
record (commit 85354f3); runs/bmt_routed.png now shows the 117.5 MHz layout of release 1.5.
