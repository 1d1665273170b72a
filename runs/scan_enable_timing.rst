Timing of scan_en
=================

Up to release 1.0 every mode held ``scan_en`` constant, so no timing check
covered its fall before a capture or its rise after it. Its window of 5 to
20 ns after a scan_clk rise at the pin rested on the OCC simulation with
routed delays alone, which had failed at the slow corner for a fall 0.5 ns
after the rise (run record Closure of the revised RTL). The shift mode now
leaves ``scan_en`` free with its port budget of 0 to 20 ns on scan_clk,
counted from the mean arrival (commit dadf2fa). In shift every scan flop,
both OCC scan gates, the two flops that record the fall and the four clock
gates' test enables run on scan_clk, so each change is checked for hold
against the rise before it and for setup against the rise after it. func and
capture still hold it low, for the reason given in the specification's
section Timing modes.

Release 1.0's layout
--------------------

``make scan-enable-timing`` loads the routed database at both corners in
shift, extracts the wires and reports the worst setup and hold from
``scan_en`` into each group of pins. On the layout of commit dfa1975 every
slack was positive, so the flow's repairs had nothing to fix::

    shift_slow hold  scan flop enables         6537 pins  slack   0.602 ns  at u_apb_regs.control_entry[2]$_DFFE_PP0P_/SCE
    shift_slow hold  OCC recording flops          2 pins  slack   1.226 ns  at u_occ_est.shift_done_q$_DFF_PN0_/D
    shift_slow window at the pin from 1.378 to 21.523 ns after the scan_clk rise
    shift_fast hold  scan flop enables         6537 pins  slack   0.233 ns  at u_apb_regs.control_entry[2]$_DFFE_PP0P_/SCE
    shift_fast hold  OCC recording flops          2 pins  slack   0.467 ns  at u_occ_est.shift_done_q$_DFF_PN0_/D
    shift_fast window at the pin from 0.611 to 20.675 ns after the scan_clk rise

The sign-off command's timing group passed on the same layout with the new
constraints (setup +0.261 ns, hold +0.077 ns, 57 of 57 slack items), and its
timed endpoints rose from 47,619 to 54,164. Its crossings check failed in
shift::

    FAIL  crossings    13 of 14 items passed, 111 s
            fail unlisted/shift: 238 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_reset_sync_apb.u_sync.stage2_q (scan_clk), ...

The crossings check takes a free ``scan_en`` as 0, so in shift it now
searches the functional paths, where the raw resets reach the flops through
the scan-mode bypass of the reset synchronizers. This is the same structure
that the capture mode already listed with the reason that the tester holds
every reset high in scan mode. That entry now names shift too, and the
check passes 14 of 14.

The script was run once with release 1.0's shift constraints, which hold
``scan_en`` at 1. It failed, naming every group::

    FAIL shift_slow: no setup path from scan_en to the scan flop enables
    FAIL shift_slow: no hold path from scan_en to the OCC scan gates
    FAIL shift_slow: no setup path from scan_en to the clock gate test enables

The OCC simulation now sweeps the fall and the rise of ``scan_en`` at 12
offsets from 1.5 to 20.5 ns after the rise at the pin, five of them in the
first ns (1.5, 1.75, 2.0, 2.25 and 2.5 ns). On the layout of commit dfa1975 it
passed at both corners with the same narrowest phases as before (4.301 and
4.209 ns est, 4.493 and 4.395 ns smp at the slow corner).

Release 1.1's layout
--------------------

The layout of commit 966f152 has the fixed pins and the wider band west of
the SRAM column (run record Fixed pin positions). Its figures:

========================== ===== ============ ============ ============ ============
pins                       count setup, slow  hold, slow   setup, fast  hold, fast
========================== ===== ============ ============ ============ ============
scan flop enables (SCE)    6,537 14.875 ns    0.696 ns     17.136 ns    0.265 ns
OCC scan gates (GATE)      2     15.211 ns    3.132 ns     17.265 ns    1.314 ns
OCC recording flops (D)    2     16.833 ns    1.236 ns     17.954 ns    0.515 ns
clock gate test enables    4     14.184 ns    2.008 ns     16.853 ns    0.819 ns
========================== ===== ============ ============ ============ ============

::

    shift_slow window at the pin from 1.428 to 21.578 ns after the scan_clk rise
    shift_fast window at the pin from 0.641 to 20.709 ns after the scan_clk rise

The specification gives the window as 1.5 to 20.5 ns after a rising edge at
the pin, inside both. The shortest path is the hold into the scan flops at
the fast corner, 0.265 ns, because ``scan_en`` reaches the APB and equalizer
flops through a few buffers while their clock comes late in the tree.

``make occ-timed`` on this layout, with the sweep from 1.5 ns, passed at both
corners (narrowest phases 4.300 and 4.210 ns est, 4.492 and 4.396 ns smp at
the slow corner; 4.272 and 4.238 ns est, 4.463 and 4.425 ns smp at the fast
one), and ``make occ-timed-bad`` still failed on the netlist with the wrong
pulse count, as it must.
