Release notes
=============

These notes list the releases of the burst modulation trigger, newest first.
For each one they give its commit, what changed and why, what it contains,
what its run of ``make signoff`` ran and how long each part took, and what
stayed open. The README, Ferrol-BMT burst modulation trigger, gives the
targets table of the current release and what is open now. Every run named
here has a run record in runs/, and the runs table (Runs) lists the layout
runs among them.

======= ======= =============================================== =========================
release commit  what it adds                                    run record
======= ======= =============================================== =========================
1.5     7ab584f two reset faults of 1.4 mended, both layouts    Release 1.5
                anew
1.4     c012428 four reset faults mended, both layouts built    Release 1.4
                anew
1.3     118c2c3 the 125 MHz grade (est_clk at 8.000 ns)         Release 1.3
1.2     6ec2ea6 the functional ECO that rounds z_k to nearest   Release 1.2
1.1     ef3de7e fixed pins, ``scan_en`` timed in shift, 15 µm   Release 1.1
                band
1.0     1a38a27 the first release, from a clean checkout        Clean-checkout sign-off
======= ======= =============================================== =========================

Release 1.5
-----------

Release 1.5 is commit 7ab584f. Later commits change documents only.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends two faults of release 1.4's function (review rows 33 and
34). APPLY's applied fields could show an apply that an smp reset had
dropped, because equal request and acknowledge toggles ended an apply whose
request was never sent. An est reset alone could write the host's word at
another reference address, because it cleared the flops ahead of the
reference SRAM pins between two edges, each through its own branch of the
reset tree. An apply whose request falls due while smp is in reset is now
dropped at once, so the fields change only when smp answers a request that
was sent, and the est pipeline takes the est reset from a register of est_clk
(a ``bmt_state_sync`` of est_clk), which asserts at the next edge and
releases with the rest of est. The RTL change is patch 08 in eco/, and patch 09 adds the
bench run reset_smp_apply_drop.

Both layouts are built again from the mended copy with the release's
scripts. Their global routes overflowed in and beside the reference pair's
channel, so the grade gives the router more of Metal2, Metal3 and Metal5
(grade/settings.tcl), and the 117.5 MHz layout takes the grade's routing
settings of release 1.4 from a file of its own (layout117/settings.tcl).
Both keep release 1.1's ports, pins, pin order and outline.

Changes since release 1.4 (commit c012428):

* The split-edge model also gives each reference SRAM pin either side of
  every change that the est reset makes between edges, and ``make
  split-check`` runs the reference write with the est reset alone under a
  named pattern, pipeline-first.
* ``make reset-bench-bad14`` and ``make split-check-bad14`` run the new tests
  on release 1.4's source (``make release14-source``), where they must fail,
  and CI runs them.
* The interface says that an APB access whose answer est gave before an est
  reset ends normally.

Contents
~~~~~~~~

Release 1.5 contains what release 1.4 contains, with patches 08 and 09 in
eco/, the grade's new layer adjustments for the global router
(grade/settings.tcl) and the 117.5 MHz layout's own settings
(layout117/settings.tcl).

Release run
~~~~~~~~~~~

A fresh clone of commit 7ab584f ran ``make signoff SIGNOFF_FLAGS="--release
-j 6"`` in 97 minutes 33 seconds: release 1.1's layout to GDS in 7 minutes
5 seconds and its checksums, then the 117.5 MHz layout (6 minutes 42
seconds to its picture, 71 minutes 27 seconds of sign-off, 8 minutes 15
seconds of project checks) beside the grade (8 minutes 13 seconds, 74
minutes 46 seconds, 7 minutes 21 seconds). Both ended SIGNOFF PASS with 31
checks passed, and the project's checks passed on both. Both layouts equal
the working build of commit 792b809 that the record runs signed off. The
run record Release 1.5 gives the figures and the CI rehearsal.

What stayed open
~~~~~~~~~~~~~~~~

The README lists what is open. Release 1.5 closes release 1.4's item on the
est reset's own split ahead of the reference SRAM pins. In the mended
layouts the APB inputs need 0.223 ns of hold at 117.5 MHz, and 0.009 ns at
the fast corner in the grade, if fed unbalanced (Integration, Release 1.5).
The kit's extra DRC rules pass on the 117.5 MHz layout (862 rules, no
marker, in a run of their own) and were not run to the end on the grade,
whose main decks pass.

Release 1.4
-----------

Release 1.4 is commit c012428. Later commits change documents and the layout
pictures only.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.4 mends four faults of release 1.2's function, each at a reset
that falls in the middle of a transfer between clock domains (review rows 29
to 32): a descriptor that waited for room in a full queue through an smp
reset stopped the est pipeline for good, APPLY's applied fields kept an entry
and threshold that smp had lost, an est reset during an APB access to est
could hang the APB bus, and a reset in the cycle of a host write could write
the host's word at a wrong reference address. The last two came from each
domain's copy of another domain's reset state, which was asserted at once and
read as data with no register of the receiving clock between. The copy is
now such a register (``bmt_state_sync``), and the data held for another
domain has no reset. The RTL change is patch 06 in eco/ and the tests are
patch 07, applied to the copy as in release 1.2.

The mend adds registers, which the ECO script of release 1.2 can't place, so
the mended function is laid out afresh at 117.5 MHz (``make layout117``,
signoff/bmt_117.toml) and as the 125 MHz grade (``make grade``), both on
release 1.1's floorplan, pin table and macro places, with the release's and
the grade's settings unchanged. Both keep release 1.1's ports, pins, pin
order and outline, which the frozen check holds. Release 1.2's ECO and
release 1.3's grade layout are replaced, and ``make eco`` and its scripts run
at commit 118c2c3.

Changes since release 1.3 (commit 118c2c3):

* ``make signoff`` builds release 1.1's layout and its checksums, then signs
  off the 117.5 MHz layout and the grade side by side. The frozen design's
  and the ECO's sign-off leave it.
* ``make split-check`` runs the bench's reset runs on the synthesized
  netlist with every flop and SRAM pin that reads another domain's
  asynchronous state given either side of each change, and is one of the
  project's checks. ``make split-check-bad`` and ``make reset-bench-bad`` run
  the new tests on release 1.2's source, where they must fail.
* CI runs the benches of both layouts, the split runs and the bad runs.
* The interface gives the strobe that the first smp_clk edge after
  ``est_rst_n`` falls can still give, and the specification and the
  interface state eight further rules that a reader had to guess.

Contents
~~~~~~~~

Release 1.4 contains what release 1.3 contains, with patches 06 and 07 in
eco/, the sign-off configuration of the 117.5 MHz layout, the split and
reset-bench scripts in tests/, and the ECO's scripts kept for commit 118c2c3.

Release run
~~~~~~~~~~~

A fresh clone of commit c012428 ran ``make signoff SIGNOFF_FLAGS="--release
-j 6"`` in 106 minutes 30 seconds: release 1.1's layout to GDS in 15 minutes
45 seconds and its checksums, then the 117.5 MHz layout (8 minutes 18
seconds to GDS, 71 minutes 15 seconds of sign-off, 6 minutes 12 seconds of
project checks) beside the grade (8 minutes 4 seconds, 76 minutes 23
seconds, 5 minutes 59 seconds). Both ended SIGNOFF PASS with 31 checks
passed, and the project's checks passed on both. The run record Release 1.4
gives the figures and the CI rehearsal, which passed in 1,106 seconds.

What stayed open
~~~~~~~~~~~~~~~~

The README lists what is open. Release 1.4 closes release 1.3's item on
the grade's ``scan_en`` window, which now starts at 1.494 ns, before the
tester's 1.5 ns. The grade's APB inputs need 0.215 ns of hold if fed
unbalanced, where release 1.3's grade needed 0.312 ns.

Release 1.3
-----------

Release 1.3 is commit 118c2c3. Later commits up to release 1.4 changed
documents, the layout pictures and the make target and script that draw
them, and nothing that builds or checks a layout.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the 125 MHz grade: release 1.2's function (the ECO's
patched copy, with no RTL change) laid out afresh with est_clk at 8.000 ns
on release 1.1's floorplan, pin table and macro places, in
``build/grade/flow`` (``make grade``). The grade keeps release 1.1's
outline, ports, pins and pin order, which the sign-off command's frozen
check holds, so it drops into the chip's floorplan in the release's place.
Its own settings stand in grade/settings.tcl and in make variables that only
its build sets, and release 1.1's and 1.2's layouts stay exactly as
released.

The sign-off of the grade is signoff/bmt_125.toml, with the period (at most
8.000 ns), release 1.1's die area and a size bound as goals. runs/signoff.csv
holds the grade's figures from a record run of its own, and the kit's extra
DRC rules passed on the grade's layout in a drc run of their own (862
rules, no marker). The run records are The 125 MHz grade and Release 1.3,
the specification has a section on the grade's budgets, and the integration
notes say what the grade changes for the chip.

Changes since release 1.2 (commit 6ec2ea6):

* est_clk's period is a variable of the constraints and the flow
  (``EST_CLK_PERIOD``, 8.510 ns by default), and the netlist checks take it
  as an argument, print the period that their bench ran at and fail on any
  other (review row 24).
* ``make signoff`` compares build/flow's final DEF and synthesized netlist
  with release 1.1's committed checksums, and the ECO's with release 1.2's
  (review row 25), and signs off the grade beside the frozen design and the
  ECO.
* CI runs the grade's bench at 8.000 ns in the ECO's job (review row 27).

Contents
~~~~~~~~

Release 1.3 contains:

* the RTL of every unit of release 1.1, with the eight SRAM macros of the
  kit, and the ECO's patches of RTL, model, testbench and cases in eco/,
* the specification, the interface, the integration notes, the review table
  and the test plan in doc/,
* the bit-exact reference model with its generated cases, and the
  self-checking testbench,
* the constraints of the func, shift and capture modes,
* the flow from synthesis to GDS and the ECO's script on the routed
  database, with the floorplan, scan, clock, OCC, scan_en and view checks,
* the 125 MHz grade's settings in grade/, and the checksums of release 1.1's
  and 1.2's layouts (release_1_1.sha256, release_1_2.sha256),
* the sign-off configurations of the frozen design, of the ECO and of the
  grade,
* the run records, the runs table and runs/signoff.csv.

The routed databases, GDS, LEF abstracts, Liberty models, netlists, SPEF
and flat SDC are built by ``make signoff`` (``build/flow`` for release 1.1's
layout, ``build/eco/flow`` for release 1.2's, ``build/grade/flow`` for the
grade's) and are not committed.

Release run of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a clean clone of commit
118c2c3 rebuilt and signed off all three layouts (run record Release 1.3):

* release 1.1's layout: final DEF and synthesized netlist equal to the
  committed checksums, SIGNOFF PASS bmt, 30 passed, the record 23 of 23,
  and the project's checks passed,
* ECO (release 1.2): final DEF and netlists equal to the committed
  checksums, SIGNOFF PASS bmt_eco, 31 passed (frozen 7 of 7, goals 16 of
  16, the record 25 of 25), and the project's checks passed,
* 125 MHz grade: SIGNOFF PASS bmt_125, 31 passed (frozen 4 of 4, goals 11
  of 11, the record 26 of 26) under ``--release``, and the project's checks
  passed on its layout with every netlist simulation at 8.000 ns.

It took 135 minutes on this machine's 15 cores: 8 minutes for release
1.1's layout, then the frozen design with the ECO in 127 minutes (its
sign-off 63 minutes, the ECO's 57, the project's checks about 2 minutes on
each layout, the ECO's build 3) beside the grade in 66 minutes (layout 9
minutes, sign-off 55, checks 2). The run record Release 1.3 gives each
part to the second.

A plain ``make signoff`` runs the kit's extra DRC rules as well, on all
three layouts, and ``SIGNOFF_FLAGS=--release`` leaves them out on a design
of this size. The drc check with the extra rules took 142 minutes alone on
release 1.1's layout, 94 minutes on the ECO's and 128 minutes on the
grade's (run records Release 1.1, Release 1.2 and The 125 MHz grade), so a
plain ``make signoff`` takes several hours longer than the release run (an
estimate from these runs, not a measured plain run).

Figures of release 1.1's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's targets table gives release 1.2's and the grade's figures.
Release 1.1's layout, which the frozen check holds and the ECO starts from,
gave these in the same release run ("release" is its run of the sign-off
command, "checks" the project's checks in the same make):

====================================== ==================== ======================== ============================
target                                 limit                release 1.1              run
====================================== ==================== ======================== ============================
est_clk period                         8.510 ns             8.510 ns                 release
bursts in the sustained workload       at least 8           10                       release, bench
largest guard between bursts           16 samples           16                       release, bench
verdicts on time and equal to the      10 of 10             10                       release, bench
model
verdict latency                        1,080 est_clk        253 cycles at most       release, bench
trigger latency                        10 smp_clk, fixed    9 (minimum and maximum)  release, bench
bench items                            all pass             18 of 18                 release, bench
weak burst of frequency_offset: EVM    entry 5's limit, 10% 11.41% (935), fails      Release 1.2
field and verdict                      (819)
frequency estimate error, reference    1.3 times the least- 1.000 times (2.02 units) Rounding of z_k for weak
level                                  squares slope                                 bursts
frequency estimate error, weakest      1.3 times the slope  1.400 times (2.84 units) Rounding of z_k for weak
level (RMS 320)                                                                      bursts
mutants caught, all                    85%                  86.7% (26 of 30)         release, mutants
mutants caught, control logic          70%                  85.0% (17 of 20)         release, mutants
RTL line and branch coverage           90%                  99.4% and 99.1%          release, coverage
utilization at the floorplan           52% within 0.5       52.31%                   checks, floorplan
die area                               3,368,500 µm²        3,368,448 µm²            release, goals
cells after synthesis                  about 32,000         62,865, planned size     release, size
                                                            corrected
placed cells                           not limited          72,945                   release
scan chains                            8                    8, one latched crossing  checks, floorplan
longest chain above the mean           15%                  8.4% (886 against 817.1) checks, floorplan
pins at the pin table's positions      every pin            236 of 236               checks, floorplan
global-route overflow before routing   none                 0 gcell edges            Fixed pin positions
router DRC and antennas                none                 none                     release, routing and antenna
setup, every mode                      0 or more            +0.402 ns                release, slack
hold, every mode and corner            0 or more            +0.082 ns                release, slack
scan_en hold into the scan flops,      0 or more            0.696 ns slow, 0.265 ns  checks, scan-enable-timing
shift                                                       fast
electrical rules                       pass                 28 of 28                 release, electrical
insertion delay, est_clk and smp_clk   2.7 ns               1.646 ns and 1.510 ns    checks, clocks
skew within a domain                   0.6 ns               0.206 ns and 0.169 ns    checks, clocks
OCC pulses per capture request, with   exactly 2            2 in all 96 requests of  checks, occ-timed
routed delays, scan_en from 1.5 ns                          each OCC, slow and fast
static drop, each rail                 3%                   0.061% (VDD), 0.066%     release, ir
                                                            (VSS)
power on the workload                  not limited          43.69 mW                 release, power
DRC of the kit's main rules, LVS,      pass                 pass                     release
equivalence, netlist simulation
DRC of the kit's extra rules           no marker            no marker in 862 rules   drc run, Release 1.1
====================================== ==================== ======================== ============================

The weak burst's figures of release 1.1 come from the ECO's bench run on
release 1.1's RTL and cases (run record Functional ECO of the z_k
rounding). Release 1.1's frequency estimate at the reference level reads
1.004 times the slope in the run record Frequency estimate figure, whose
slope takes another noise draw; the figures above and release 1.2's in the
README come from one run.

The grade's figures in the README come from the grade's own layout at
8.000 ns. Its frequency estimate is release 1.2's, because the function is
the same. Its mutants and coverage are those of the same RTL with the bench
at 8.000 ns.

Closed at release 1.3
~~~~~~~~~~~~~~~~~~~~~

Closed: the specification, the review table (rows 1 to 28), the bit-exact
reference model with its cases, the full RTL of every unit with all eight
SRAMs, the testbench (every bench item passes), constraints for the func,
shift and capture modes with ``scan_en`` timed in shift, and the flow from
synthesis to a routed GDS in about 8 minutes. The frequency estimate is
within 1.011 times the least-squares phase slope at the weakest level and
the reference level alike (rows 14 and 23). Each capture bank has its own
read channel, and a run of 100 back-to-back bursts checks that the verdict
latency does not grow (row 16). The floorplan places the frozen outline
within the locked die area at a starting utilization of 52.31% (rows 19
and 21), every pin at its fixed position, and the scan chains meet 15% with
one lock-up latch between the APB and smp trees (rows 15 and 20). Release
1.2 is signed off: the frozen layout of release 1.1 and the ECO's layout
each end with SIGNOFF PASS under ``--release``, and the clock, floorplan,
scan_en, OCC, scan, X, latency and view checks pass on both netlists. The
ECO keeps every pin and moves no port figure of the Liberty models by more
than 0.43 ps. The 125 MHz grade is signed off at 8.000 ns: its own layout
of release 1.2's function ends with SIGNOFF PASS under ``--release``, the
project's checks pass on it with every netlist simulation at 8.000 ns, and
it keeps release 1.1's outline, pins and pin order. Release 1.1's final DEF
and synthesized netlist and release 1.2's ECO rebuild to their committed
checksums. Nothing is listed in signoff/pending.

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

Open, and not faults against the specification:

* Preambles of one to three symbols give poor frequency estimates
  (document Reference model).
* With the new rounding, one burst of the workload case moves from 9.998%
  to 10.022% EVM, over its entry's 10% limit, so its verdict changes from
  pass to fail (model figure, run record Rounding of z_k for weak bursts).
* Mutants that survive: with the design's own bench, which binds at a
  release, 4 of 30 (all) and 3 of 20 (control logic) on both RTLs, and the
  same seven in the grade's release run (bench at 8.000 ns): in the
  estimator, the unwrap's remainder clear, the lag-1 sum's normalizing test,
  the fine-round flag and the fine-sum load; a synchronizer stage without
  reset; an OCC pulse count bit; and the reference port's read enable. The
  extra bench of the sign-off configuration kills the last two. The document
  Testbench argues for each of the other five why no port or SRAM pin can
  show it.
* The density rules were not run, since the block has no metal fill; fill
  is left to the chip.
* The equivalence of the routed netlist with the RTL rests for 482 of
  21,772 compare points on 20,000 random cycles, not on a proof (sign-off
  rtl check), in release 1.1's and the ECO's layouts, and for 483 in the
  grade's.
* In the grade, the budget of ``scan_en`` puts its window at the pin from
  1.510 ns after the scan_clk rise at the slow corner, 10 ps after the
  tester's earliest change at 1.5 ns that the specification states. Hold
  keeps 0.373 ns there, and the OCC simulation with routed delays passes
  from 1.5 ns at both corners (specification, The 125 MHz grade; integration
  notes, The 125 MHz grade).
* In the grade, the APB inputs' hold at zero external delay from the pin is
  -0.312 ns at the slow corner; the constraints refer the APB inputs to the
  APB tree's mean arrival, where hold is met (integration notes, The 125 MHz
  grade).
* The netlist synthesized at 8.000 ns would start at 52.501% at the
  floorplan, outside the window of 52.0% within 0.5 point, so the grade is
  synthesized at 8.510 ns and timed at 8.000 ns from the floorplan on (run
  record The 125 MHz grade).

Building and testing at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test command is ``make ci``. It runs, as parallel jobs, the model's
self-check (and its failure on a bad case), the sign-off command on the
sources (lock, design and bench, coverage, and mutants as three runs), the
ECO's patched copy (its model self-check, then the benches of
signoff/bmt_eco.toml and of the grade's signoff/bmt_125.toml at 8.000 ns,
in one job behind one write of the copy), and the flow through scan
stitching with the constraint and floorplan checks (and the floorplan
check's failure on a bad placement), the equivalence check of the stitched
netlist against the RTL, the early sign-off on the placed DEF, and the
netlist simulations of the OCCs, the scan chains, the reset state and the
workload's latencies.

``make signoff`` rebuilds release 1.1's layout to GDS and compares its final
DEF and synthesized netlist with the committed checksums
(``make release-1-1-sums``). It then writes the patched copy once and runs
two jobs side by side. The first runs the sign-off command
(signoff/bmt.toml) and the project's own checks on the frozen layout
(``make project-checks``: clock trees, floorplan and scan, OCC with and
without routed delays, scan shift, X, latency, ``scan_en`` timing, views and
their read-back), builds the functional ECO of release 1.2 on the frozen
routed database (``make eco``, into ``build/eco/flow``, leaving
``build/flow`` as it is), compares it with release 1.2's checksums, runs the
sign-off command on the ECO's configuration (signoff/bmt_eco.toml), the same
project checks on the ECO's layout with the patched copy's scripts, bench and
cases (``make eco-checks``), and compares the port figures of the two
layouts' Liberty models (``make eco-views-compare``). The second lays out the
125 MHz grade (``make grade-layout``, into ``build/grade/flow``), runs the
sign-off command on signoff/bmt_125.toml and the project's checks on the
grade's layout at 8.000 ns (``make grade-checks``). ``GRADE_SIGNOFF_FLAGS``
gives the grade's run flags of its own (``SIGNOFF_FLAGS`` by default). See the
document ECO of release 1.2.

``make grade`` builds the grade alone, and ``make grade-place`` stops it at
the placement with the timing reports. The grade's build sets
``EST_CLK_PERIOD=8.000`` and names grade/settings.tcl in ``GRADE_SETTINGS``,
and synthesizes at the release's 8.510 ns (``SYNTH_EST_CLK_PERIOD``).
``make views`` writes the hand-off views next to the final netlist, SPEF and
GDS: the LEF abstract, flat SDC of each mode and a Liberty model of each
corner, and ``make views-check`` reads them back against the flat timing.
``make all`` builds through detailed placement with the timing reports and
the picture. Every stage keeps its database in ``build/flow`` (or the
grade's folder) and is redone only when the content of its inputs, or
est_clk's period, changes.

The project needs the installed sign-off command ``signoff``, which judges the
design (``signoff run signoff/bmt.toml``, ``signoff/bmt_eco.toml`` for the
ECO and ``signoff/bmt_125.toml`` for the grade), rsync for the ECO's patched
copy, and the synthesis, layout, simulation and equivalence tools that the
document Tools lists with their versions and the steps each one runs.

Release 1.2
-----------

Release 1.2 is commit 6ec2ea6.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is the layout of release 1.1 (layout inputs of commit 966f152)
with a functional ECO that rounds the frequency pass's derotated z_k to
nearest, with halves up, where release 1.1 floors it. The ECO's RTL and
test changes are patches in eco/, and ``make eco`` patches the new logic
into release 1.1's routed database: 170 cells added, 12 removed, none moved
or resized, 374 nets routed again, with ports, pins, pin order, outline,
clock tree and the placement of every other cell held by the sign-off
command's frozen check. runs/signoff.csv holds both designs' figures, the
ECO's written by a record run of their own. The integration notes say what
the ECO changes at the pins and in timing.

Changes since release 1.1 (commit ef3de7e):

* The frequency pass rounds z_k to nearest (specification, Frequency pass).
  At the weakest level that the specification admits, the estimate's error
  falls from 1.40 to 1.01 times the least-squares slope's, and the weak
  burst of the frequency_offset case passes at 3.34% EVM where it failed at
  11.41% (review row 23, run record Rounding of z_k for weak bursts).
* ``make signoff`` signs off the frozen design and the ECO, each with the
  project's checks, and the ECO's bench prints the weak burst's EVM field
  and verdict, which the ECO's configuration holds as goals (run record
  Functional ECO of the z_k rounding).

Contents
~~~~~~~~

Release 1.2 contains what release 1.3 lists above, without the grade's
settings, the checksums and the grade's sign-off configuration: the RTL of
release 1.1 with the ECO's patches of RTL, model, testbench and cases in
eco/, the documents in doc/, the model, cases and testbench, the
constraints of the three modes, the flow to GDS with the ECO's script on the
routed database and the project's checks, the sign-off configurations of
the frozen design and of the ECO, and the run records, the runs table and
runs/signoff.csv. The routed databases and views are built by ``make
signoff`` (``build/flow`` for release 1.1's layout, ``build/eco/flow`` for
release 1.2's) and are not committed.

Release run of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="--release -j 6"`` on a clean clone of commit
6ec2ea6 rebuilt release 1.1's layout (final DEF byte for byte release
1.1's), signed it off, built the ECO on it and signed that off too (run
record Release 1.2):

* frozen design: SIGNOFF PASS bmt, 30 passed, the record 23 of 23, and the
  project's checks passed,
* ECO: SIGNOFF PASS bmt_eco, 31 passed (frozen 7 of 7, goals 16 of 16, the
  record 25 of 25), and the project's checks passed on the ECO's layout,
  its hand-off views read back among them.

It took 125 minutes 12 seconds, beside the end of the ECO's drc run and a
CI rehearsal: 7 minutes from the empty folder to release 1.1's GDS, then
the frozen design's sign-off and checks, the ECO's build, and the ECO's
sign-off and checks, one after the other (the run record gives the lines
that decide, not the time of each part). The kit's extra DRC rules, which a
release of this size leaves out, passed on the ECO's layout in a drc run of
their own (862 rules, no marker, 94 minutes), and the record run that wrote
the ECO's rows of runs/signoff.csv took 46 minutes.

Figures
~~~~~~~

The figures of release 1.2 stand in the README's targets table, from
release 1.3's release run, which rebuilt the ECO byte for byte; they equal
those of release 1.2's own release run (run record Release 1.3). The ECO
moved no port figure of the Liberty models by more than 0.43 ps.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

Nothing was listed in signoff/pending. Open, and not faults against the
specification: the poor estimates of preambles of one to three symbols;
the workload burst that moves from 9.998% to 10.022% EVM with the new
rounding; the same seven mutant survivors as at release 1.3, on both RTLs;
the density rules, not run; and the 482 of 21,772 RTL compare points that
rest on 20,000 random cycles, in both layouts.

Release 1.1
-----------

Release 1.1 is commit ef3de7e, on the layout inputs of commit 966f152.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Changes since release 1.0 (commit 1a38a27):

* ``scan_en`` is timed in shift, the mode in which it changes, at every scan
  flop, both OCC scan gates, the flops that record its fall and the clock
  gates' test enables, at both corners. The window at the pin that follows
  from that budget (1.428 to 21.578 ns after a scan_clk rise at the slow
  corner, 0.641 to 20.709 ns at the fast corner) holds the tester's change
  at 1.5 to 20.5 ns, and the OCC simulation with routed delays sweeps it
  from 1.5 ns (review row 22, run records Timing of scan_en and Release
  1.1).
* Every pin has a fixed position from the pin table (flow/pins.tsv), each
  edge in interface order and every bus in bit order. 190 of the 236 signal
  pins moved since release 1.0, and the integration notes list each with its
  old position. The floorplan check holds every pin's position and layer
  (run record Fixed pin positions).
* The cell-free band west of the SRAM column is 15 µm wide (was 10 µm).
* The testbench additions after release 1.0 (SRAM pin checks, the LOST
  saturation run, the strong_quadrature case) are part of this release run.
* CI runs its sign-off parts side by side and runs the ECO's patched copy
  (model self-check and bench) beside the frozen bench.

Contents
~~~~~~~~

The RTL of every unit with the eight SRAM macros of the kit; the
specification, interface, integration notes, review table and test plan;
the model with its cases and the testbench; the constraints of the three
modes; the flow from synthesis to GDS with the floorplan, scan, clock, OCC,
scan_en and view checks; the run records, the runs table and
runs/signoff.csv; and the patches of the release 1.2 ECO in eco/ with its
configuration, whose layout was not part of this release.

Release run of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone rebuilt the layout with ``make final`` in 8 minutes 53
seconds, byte for byte the working build of commit 966f152. ``make signoff
SIGNOFF_FLAGS="--release -j 6"`` on it ended with SIGNOFF PASS bmt (30
passed, the record 23 of 23) and the project's checks passing, after 68
minutes 36 seconds; the flow's stages were up to date by their content
stamps. A first attempt had been ended by the kernel's out-of-memory
killer after 12 minutes, while a drc run and an ECO trial shared the
machine. The record run that renewed runs/signoff.csv took 70 minutes, and
the drc run with the kit's extra rules 142 minutes, with no marker in 862
rules (run record Release 1.1). Its figures are in the table of release
1.3 above, which rebuilt the same layout byte for byte.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

Nothing was listed in signoff/pending. Open: the frequency pass's rounding
of z_k toward minus infinity, which made the error of the weakest bursts'
estimate 1.40 times the least-squares slope's (closed by release 1.2), and
the poor estimates of preambles of one to three symbols; five mutant
survivors with the extra bench; the density rules, not run; and 482 of
21,772 RTL compare points on 20,000 random cycles.

Release 1.0
-----------

Release 1.0 is commit 1a38a27, on the layout inputs of commit dfa1975. It
was the first release: the revised RTL of every unit with all eight SRAMs
on the frozen outline, rebuilt and signed off from a clean checkout, with
the contents that release 1.1 lists above except the ECO's patches and the
``scan_en`` check.

Release run of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone rebuilt the layout in 7 minutes 49 seconds from the empty
folder to the GDS. After two record runs that renewed runs/signoff.csv,
``make signoff SIGNOFF_FLAGS=--release`` ended with SIGNOFF PASS bmt (30
passed, the record 23 of 23) after 33 minutes in the sign-off command and
34 minutes 40 seconds in all, the project's checks included (run record
Clean-checkout sign-off). Its figures: setup +0.261 ns, hold +0.077 ns,
43.59 mW on the workload, static drop 0.085% (VDD) and 0.125% (VSS),
mutants 86.7% of all and 80.0% of control logic, line and branch coverage
98.5% and 98.0%.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

The pins were not yet at fixed positions, ``scan_en`` was constant in the
constraints of every mode (its window came from the OCC simulation with
routed delays), the frequency pass rounded z_k toward minus infinity,
mutants survived (86.7% of all and 80.0% of control logic caught), the
kit's extra DRC rules and the density rules were not run on that layout,
and 479 of 21,772 RTL compare points rested on random cycles.
