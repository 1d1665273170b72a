Release 1.4
===========

Release 1.4 mends four faults of release 1.2's function, all at a reset that
falls in the middle of a transfer between clock domains, and lays the mended
function out afresh twice: at 117.5 MHz in ``build/layout117/flow``
(``make layout117``, signoff/bmt_117.toml) and as the 125 MHz grade in
``build/grade/flow`` (``make grade``, signoff/bmt_125.toml). Both keep
release 1.1's pins and outline. The RTL and test changes are patches 06 and
07 in eco/, applied to the copy that ``make eco-source`` writes.

Faults and mends
----------------

A descriptor that waited for room in a full descriptor queue when smp was
reset was accepted after the reset as a live burst, because est marked a
descriptor aborted only if its copy of the smp reset state was low in the
cycle of the accept. Its samples never came, so the est pipeline waited on
the read rule for good; an overrun one got an overrun record. est now sets a
flag while the smp reset state is low and a descriptor request is pending,
and clears it at the next accept. The flag marks that descriptor aborted and
keeps it from owning its bank.

APPLY's applied fields read the configuration that est had last built, which
only an est reset cleared, so after an smp reset they showed an entry and
threshold that smp had lost. Two registers now hold what smp acknowledged.
They clear while smp is in reset and at an est reset.

Each domain's copy of another domain's reset state was cleared at once by
that reset and read as data by several flops, and, through the handshake
resets, by flops and SRAM pins of its own clock with no register between.
A reset inside the setup window of an edge could split those flops. An est
reset during an APB access to est could leave ``est_pending_q`` cleared and
``pready_q`` low, so the APB bus hung, and an smp, APB or est reset in the
cycle of a host write could write the host's word at a wrong or mixed
reference address. Each copy is now a register of the receiving clock
(``bmt_state_sync``): its first stage is cleared at once, and the second
stage, with no reset, shows the assertion from the next edge and the release
two edges after the reset ends, as before. Data users in the APB domain read
the register without the scan bypass, so no path runs from a reset port to
``apb_pready`` in scan mode. The APB side ends an access cut by an est reset
from that register within two apb_clk cycles, as the interface gives it. The
held APB access, the est answer and the configuration lose their reset, so a
reset never changes them while the other side reads them.

One effect is visible at the ports. smp now learns of an est reset at its
next smp_clk edge, so a peak can still give a strobe at the first edge after
``est_rst_n`` falls. The strobe is complete, and its descriptor is lost with
the reset like any descriptor in flight. The interface states the rule, and
the bench's reset_est run now allows that strobe and expects no record for
it.

The first layouts showed a second effect: with the registered copy feeding
``apb_pready`` through one gate, the scan bypass made a path from
``est_rst_n`` to ``apb_pready`` in capture mode that missed its bound by
16.559 ns at placement. That is why the APB domain's data users take the
register itself.

Tests
-----

Each fault has a test that failed on release 1.2's source and passes on the
mended one. The first three are bench runs (patch 07). The last two need a
split that zero-delay simulation can't make, so their bench runs pass on
both sources, and ``make split-check`` runs them on the synthesized netlist
with every flop and SRAM pin that reads another domain's asynchronous state
given a private copy of that logic, which sees each such net either as it is
or as it was at the last edge of the pin's clock. A select bit for each such
sink, set in six patterns (none late, all late, four random seeds), decides
the side.

========================== ============================================== ==================
run                        release 1.2's source                           mended source
========================== ============================================== ==================
reset_smp_waiting          1 triggers and 0 records for the burst after   PASS
                           the smp reset
reset_smp_overrun          record 9500000000000000 of trigger 9 has       PASS
                           status 2
reset_smp_apply            APPLY ... reads 12000060, expected 00000000    PASS
reset_est_access, split    APB read of 0010 hung: no apb_pready in 1000   PASS, 7 of 7
                           apb_clk cycles (seed 3)
reset_reference_write,     reference word 218 reads 8a94501a, expected    PASS, 7 of 7
split                      16a1e95f (seed 2)
========================== ============================================== ==================

On release 1.2's netlist 978 sinks read a foreign asynchronous net (101 in
the APB domain, 446 flop inputs and 116 SRAM pins in est, 315 in smp), and 7
of the 12 split runs of the two scenarios failed. Narrowed by hand, the hang
needs ``pready_q`` and ``pslverr_q`` late with ``est_pending_q`` early, and
the wrong write needs ten address pins of the reference SRAM late, which put
the word meant for 0x0C2 at 0x0DA. On the mended netlist 463 sinks remain,
all reading held crossing data (the bridge's access and answer, the
configuration, the descriptor), and every run passes: the two scenarios and
reset_est, reset_smp and reset_apb, 35 runs with the plain netlist's run
equal to the run with no sink late. ``make reset-bench-bad`` and ``make
split-check-bad`` hold the failures above.

The bench's reset_est run now also starts the est reset two cycles before a
trigger and allows a strobe at the first smp_clk edge after the fall. With a
copy of the mended RTL in which smp sees the est reset two edges late, it
failed with ``trigger at smp edge 13534 while est is in reset``.

Layouts
-------

The mended copy synthesizes to 63,300 cells (release 1.2's copy: 63,219),
with 6,608 registers (6,588). Both layouts ran the release's and the grade's
scripts and settings unchanged:

=================================== ============== ==============
stage                               117.5 MHz      grade
=================================== ============== ==============
global route: overflow              0 gcell edges  0 gcell edges
global route: setup, hold (slow)    +0.384, +0.099 +0.273, +0.103
routed: router violations, antennas 0, 0           0, 0
routed: setup, hold                 +0.438, +0.089 +0.336, +0.095
sign-off: setup, hold               +0.387, +0.066 +0.214, +0.084
placed cells                        71,844         73,822
=================================== ============== ==============

The first layouts fed ``apb_pready`` from the copy with its scan bypass. In
capture mode that made a path from ``est_rst_n`` to ``apb_pready``, which
missed its bound by 16.559 ns at placement::

    Startpoint: est_rst_n (input port clocked by est_clk)
    Endpoint: apb_pready (output port clocked by scan_clk)
                                     -16.559   slack (VIOLATED)

The APB domain's data users now take the register without the bypass, and
the next layouts met every mode. The same netlist came out of synthesis when
the state copy moved into a file of its own and when two comments changed,
so the layouts were not built again.

Record runs
-----------

``signoff run signoff/bmt_117.toml`` and ``signoff/bmt_125.toml -j 6
--only`` (every check but drc) ``--record`` on commit 8b26272's layouts,
side by side, wrote the rows named bmt_117 and renewed those named bmt_125
in runs/signoff.csv. Both ended ``29 passed; not applicable: rebuilt,
levels, faults, record; not run: drc``, in 89 and 81 minutes beside two drc
runs and the project checks.

Release run
-----------

A fresh clone of commit c012428 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS="--release -j 6"`` at the Makefile's thread counts,
from 02:00:02 to 03:46:32 (106 minutes 30 seconds), beside the two drc runs
below and a CI rehearsal.

========================================== ============ ============ ===========
part                                       start        end          time
========================================== ============ ============ ===========
release 1.1's layout, empty folder to GDS  02:00:02     02:15:47     15 min 45 s
release 1.1's checksums, the patched copy  02:15:47     02:16:06     19 s
117.5 MHz: layout, empty folder to GDS     02:16:06     02:24:24     8 min 18 s
117.5 MHz: sign-off command                02:24:24     03:35:39     71 min 15 s
117.5 MHz: project checks                  03:35:39     03:41:51     6 min 12 s
grade: layout, empty folder to GDS         02:16:06     02:24:10     8 min 4 s
grade: sign-off command                    02:24:10     03:40:33     76 min 23 s
grade: project checks                      03:40:33     03:46:32     5 min 59 s
========================================== ============ ============ ===========

The times come from the make's own time stamps and the dates of the files
that each part writes last. The runs shared the machine's 15 cores.

The make's lines that decide (each check's other lines are in the log)::

    build/flow/5_final.def: OK
    build/flow/1_synth.v: OK
    SIGNOFF PASS bmt_117: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/layout117/flow (117.5 MHz) passed
    SIGNOFF PASS bmt_125: 31 passed; not applicable: rebuilt, levels, faults
    project checks on build/grade/flow (grade) passed
    sign-off and the project's checks passed: 117.5 MHz layout and 125 MHz grade

Figures of the checks
~~~~~~~~~~~~~~~~~~~~~

Both layouts gave the figures of their record runs, and their final DEFs
equal those of the working build that the pictures and the record runs used.

=========================================== ======================== ========================
figure                                      117.5 MHz                grade
=========================================== ======================== ========================
setup, hold (sign-off)                      +0.387, +0.066 ns        +0.214, +0.084 ns
placed cells, synthesized cells             71,844, 63,300           73,822, 63,300
verdict latency, trigger latency            253, 9                   189, 9
weak burst EVM field, verdict               274, 1                   274, 1
line and branch coverage                    99.3%, 99.0%             99.3%, 99.0%
mutants caught by the design's bench        86.7%, control 85.0%     86.7%, control 85.0%
RTL compare points on random cycles         480 of 21,832            477 of 21,832
static drop, VDD and VSS                    0.067%, 0.062%           0.077%, 0.067%
power on the workload                       43.93 mW                 44.51 mW
utilization at the floorplan, chains        52.41%, 8 (8.7%)         52.41%, 8 (8.7%)
insertion, skew (func, slow)                1.688/1.589, 0.232/0.240 1.751/1.444, 0.180/0.153
``scan_en`` window at the pin, slow         1.467 to 21.622 ns       1.494 to 21.652 ns
``scan_en`` window at the pin, fast         0.649 to 20.718 ns       0.650 to 20.718 ns
least ``scan_en`` hold, slow and fast       0.381, 0.142 ns          0.372, 0.150 ns
APB input hold at zero external delay       +0.067 ns                -0.215 ns
views against flat timing, largest          11 ps                    16 ps
split runs                                  35 of 35                 35 of 35
=========================================== ======================== ========================

Insertion and skew are est_clk/smp_clk in ns. The design's own bench leaves
seven mutants (0, 1, 16, 23, 95, 99 and 103 of this draw), of the same kinds
as release 1.2's seven, and the extra bench catches 16 (an OCC pulse count)
and 99 (the reference SRAM's enable). The document Testbench gives the
reasons for the other five under Mutant survivors, where the normalizing
test is mutant 22 of release 1.1's draw.

CI
--

``.ci/run`` on a clean clone of commit c012428, with an empty HOME and a
minimal environment, passed in 1,106 seconds beside the release run and the
drc runs. It ran the split and reset runs and their bad runs::

    PASS split-check: 35 runs
    PASS reset-bench-bad: the reset tests failed on release 1.2's RTL
    PASS split-check-bad: the split runs failed on release 1.2's netlist

Extra DRC rules
---------------

``signoff run signoff/bmt_117.toml`` and ``signoff/bmt_125.toml -j 2 --only
drc`` without ``--release``, with the kit's extra rules, started at 00:44 on
the layouts that the release run rebuilt byte for byte. At 03:49, when this
record was written, both had finished three decks (front end, back end and
wells) with no marker and were running the extra rules. Their result is not
part of release 1.4, and the README lists it as open.

What was not checked
--------------------

* An est reset that falls inside the setup window of the est_clk edge at
  which a host write issues still clears the est domain's own flops ahead
  of the reference SRAM (the pipeline's read enable, the apply state and the
  host's pending flag) at once, so those can take different sides of the
  edge and switch the SRAM's address while its enables are high. The mend
  removed every other domain's reset from these pins, and the held APB
  access no longer changes, but the est domain's own asynchronous reset
  stays, as in every release. Registering the SRAM's pins would close it at
  the cost of a cycle on every reference access, which no item asked for.
  It is listed in the README.
* The split runs give each sink one side for the whole run and sample the
  late side a whole cycle back, so a failure needs a look at whether a change
  inside a real setup window gives the same result. They model no
  metastability, no early (hold) side and no glitch, only func mode, and
  only what the bench checks. They ran on the synthesized netlists, not on
  the stitched or routed ones.
* On release 1.2's RTL, reset_reference_write with the SRAM checks of the
  extra bench already fails in zero-delay simulation (``host write of
  reference word 194 made 0 SRAM writes``), because an smp reset 0.1 ns
  before the write edge turns that cycle from a pipeline read into the host
  write. It passes on the mended RTL.
