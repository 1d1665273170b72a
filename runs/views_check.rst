Read-back of the hand-off views
===============================

These runs read the Liberty views back on the first layout of the revised RTL
(RTL of commit 8c17c02, flow of commit 2b4a09f), copied from that build
without running the flow again. ``make views-check`` writes the views and
links each Liberty model with the LEF in a small top, then compares the
worst setup, hold and clock-to-output slack of every data port with the flat
timing of the routed block at the same corner, at zero external delay. With
the scripts of commit eadab48 it failed at every corner. With those of commit
4482462 it passes.

Cause
-----

The Liberty arcs were written without wires. The view session extracted the
parasitics itself, but the layout tool hands an extraction to the timer only
through a SPEF (or an option of its own), so the model was timed on bare
pins. The session's own report showed it::

    Found 74909 unannotated drivers.        (after extract_parasitics)
    Found 128 unannotated drivers.          (after read_spef of 5_final.spef)

On acq_index[5] at the slow corner, the flat path has 1.262 ns of clock to
the flop, 0.762 ns from its clock to Q into 0.101 pF and 0.273 ns through the
output buffer, 2.297 ns in all. The model's late arc at zero slew and load
was 1.391 ns, because the tree wires and the 0.101 pF were missing. Every
clock-to-output arc was short by that kind of amount, so the late slack of
the model was larger and the early slack smaller. The input checks moved in
both directions, since their data and clock wires were missing together.

The clock reference was suspected, but it played no part. Both sides of the
check timed the ports against the bare clock at the block's pin, because the
constraints name a reference pin only once the tree flag is set, and the check
never set it. Had the flat side used the mean-arrival reference, every arc
would have differed by 0.56 to 1.74 ns at the slow corner (measured once by
setting the flag in a copy of the check).

With the wires in, a second difference was left: 84 of 84 input setup and
hold arcs at the slow corner were 0.055 to 0.229 ns pessimistic, and no
clock-to-output arc was. The model keeps the 5% derates of the constraints in
its port checks, and leaves them out of its delay arcs. On acq_holdoff, the
data path of 0.703 ns (input8854, a delay cell) and the capture clock of
1.256 ns give 5% of 1.959 ns, which is the 0.097 to 0.098 ns seen in its
setup and its hold arc. The flat side of the check had no derates.

Fix
---

The view session now reads the hand-off SPEF (5_final.spef) before it
writes each model, so the models and the SPEF hold the same wires. The
derates stay in the models, because a top cannot put them back into the
block's port checks, while its own cell derate does apply to the model's
delay arcs. In a probe on the slow model, ``set_timing_derate -late 1.05
-cell_delay`` at the top moved the acq_index[5] clock-to-output slack by
0.115 ns and left the acq_holdoff setup slack as it was. The check now times
both sides with the sign-off derates of 5%, and names the bare clock directly
on both sides instead of going through the constraints' reference procedure.
No tolerance was changed (50 ps).

Results
-------

The model's slack minus the flat slack before the fix, in ns, over the 422
arcs of each corner:

======== ================= ================= ================= =================
corner   clock to output,  clock to output,  input setup       input hold
         late              early
======== ================= ================= ================= =================
slow     +0.177 to +0.902  -0.831 to -0.175  -0.327 to +0.648  -0.203 to +0.230
typical  +0.109 to +0.571  -0.521 to -0.111  -0.224 to +0.394  -0.124 to +0.173
fast     +0.070 to +0.379  -0.351 to -0.070  -0.163 to +0.247  -0.078 to +0.124
======== ================= ================= ================= =================

The largest difference and the arcs over 50 ps at each step:

======== ==================== ============================= ===================
corner   before (eadab48)     SPEF only, flat not derated   after (4482462)
======== ==================== ============================= ===================
slow     0.902 ns, 386 arcs   0.229 ns, 168 arcs            0.013 ns, 0 arcs
typical  0.571 ns, 371 arcs   0.146 ns, 85 arcs             0.012 ns, 0 arcs
fast     0.379 ns, 346 arcs   0.099 ns, 18 arcs             0.008 ns, 0 arcs
======== ==================== ============================= ===================

After the fix the clock-to-output arcs agree within 2 ps, the hold arcs
within 1 ps, and the setup arcs within 13 ps (apb_paddr[2], whose model is
the more pessimistic). The check printed::

    views: slow largest difference 0.013 ns, tolerance 0.050 ns, 0 failing arcs
    views: typ largest difference 0.012 ns, tolerance 0.050 ns, 0 failing arcs
    views: fast largest difference 0.008 ns, tolerance 0.050 ns, 0 failing arcs
    PASS views-check

Writing the views and reading them back took about 30 seconds on four
threads.

``make views-check-bad`` moves every delay table of acq_trigger and every
check table of acq_holdoff in a copy of the slow model by +0.2 ns
(tests/cases/views_shifted_arc.edit). The check failed on exactly those four
arcs, the clock-to-output ones by 0.2 ns times the top's derate::

    acq_holdoff      setup                     8.954    8.754   -0.200 over
    acq_holdoff      hold                     -0.380   -0.580   -0.200 over
    acq_trigger      clock to output, max      6.888    6.677   -0.211 over
    acq_trigger      clock to output, min      1.789    1.979    0.190 over
    FAIL views-check: 4 arcs missing or over the tolerance

SDC views
---------

The same session wrote the SDC views without the tree flag, so their port
delays named the bare clock and not the register nearest its mean arrival.
Read on the flat block at the slow corner, the old func view gave input hold
slacks of -0.723 ns (acq_arm), -0.939 ns (rec_tready) and -0.842 ns (ddc_*),
where the block's constraints give +0.519, +0.715 and +0.401 ns. The
abstract step now reads the SPEF and sets the flag before it reads the
constraints. Every port delay of the three SDC views then has a reference pin
(464 of 464 in each), and the func view gave the same worst setup and hold
slack as the block's own constraints, to the picosecond, for all seven port
groups. That comparison was made once by hand and is not part of the check.

Not checked
-----------

* The reset inputs and the scan ports, whose arcs the check does not compare,
  and the shift and capture modes, which the models do not cover.
* The clock tree arcs of the models (insertion delay) against the figures of
  ``make check-clocks``.
* Any input slew or output load other than zero. Both sides use ideal ports,
  so only one point of each table is compared.
* Paths behind the worst one of each port.
* Timing at the chip level with these views, which has not been run.
