Design review
=============

The plan of `bmt` was reviewed before any design work, from the requirements
and the plan alone. The review worked concrete cases through ordinary
operation, limits, errors and mode changes, and recomputed the budgets. The
table gives every fault found, with the fix now in the specification and the
testbench run or flow run that covers it. Rows 10 to 13 were found later by
reading the specification against the requirements, row 14 by the
reference model's case generator, and row 15 by the scan stitching of the
first placement. Rows 16 to 20 come from a review of the revision that
followed the first full pass: the two-lag frequency estimate, the frozen
outline and the lock-up latch. Row 22 comes from reading release 1.0 as a
chip integrator would, and row 23 from the reference model's figure at the
weakest burst level.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - A single write count for the current bank jumps to the other bank's ring
       when a burst ends, so the last symbols of the burst never pass the read
       rule, the apply pass stalls and no record comes. The jump is not a Gray
       step either.
     - high
     - Each bank has its own 10-bit Gray write address and a complete flag. A
       complete bank is read freely, and its release clears the flag.
     - workload (one record a burst, on time), and the capture wrapper's
       assertion on reads of incomplete banks
   * - 2
     - After an odd number of bursts an est reset alone clears est's copy of
       the descriptor toggle, so est takes the old descriptor again and sends a
       record that answers no strobe. An smp reset alone clears the request,
       which est reads as a new descriptor.
     - high
     - Both ends of every handshake are held in reset while either domain is in
       reset, and a receiving synchronizer stays cleared until the sender has
       left reset. The descriptor sender is the exception below.
     - reset_est, reset_smp, reset_all
   * - 3
     - A recursive energy sum stays wrong after L changes. From 16 to 32 it is
       short by 16·A², so noise triggers, and from 32 to 16 it stays high, so a
       burst 6 dB below the previous tail is missed.
     - high
     - The energy sums are cleared whenever a configuration is taken, and
       triggers wait for a refill of 2·N_TAPS+2 samples.
     - reconfig
   * - 4
     - Metal1 and Metal5 both run horizontally, so Metal5 stripes within a
       fifth of the tracks touch about one rail in five, and most rows have no
       path to TopMetal1.
     - high
     - TopMetal1 stripes reach the rails through via stacks at every crossing.
       Metal5 forms macro grids over the SRAMs.
     - floorplan run (grid check on VDD and VSS), sign-off grid and static drop
   * - 5
     - A burst's symbols stay in a store for about 1,660 est_clk cycles (14
       µs), while a readout over APB takes 20 to 77 µs, so every readout mixes
       bursts without a flag.
     - medium
     - A freeze bit for each store, with burst number and complete flag
       readable, pipeline priority and a stated longest wait.
     - freeze
   * - 6
     - The OCCs' synchronizers and counters run on the fast clocks, which must
       run in shift to see scan_en fall, but the fast clocks were constrained
       in func and capture only.
     - medium
     - Every clock is constrained in every mode, and the shift constraints hold
       the fast clock gates off by case analysis.
     - first synthesis run (shift constraints read without error), OCC netlist
       simulation (no fast pulse during shift)
   * - 7
     - Symbol-spaced taps slide by two samples, so the energy update needs
       x(t-2L), which lies beyond a line of 2·N_TAPS-1 samples, and one sum
       updated every sample mixes the two phases.
     - low
     - A delay line of 2·N_TAPS+1 samples and two interleaved sums, one for
       each sample phase.
     - workload, full_length
   * - 8
     - The unit estimates add up to 34,600 cells at N_TAPS = 32, above the
       planned 32,000, with no room if synthesis comes out larger.
     - medium
     - The sum is stated. N_TAPS is set from the first synthesis, and if 24
       taps still exceed 32,000 cells the planned size is corrected to the
       measured figure, with no function cut.
     - first synthesis run
   * - 9
     - The cell bar in the sign-off limits (64,000) passes up to 96,000 cells,
       against about 32,000 planned.
     - medium
     - None. The bar guards against runaway synthesis and is not the target.
       The size is held by the sizing rule (row 8) and by the 52% utilization.
     - floorplan run (utilization check), first synthesis run
   * - 10
     - Clearing only the energy sums after a reconfiguration leaves a lasting
       error, because the delay line still holds the old window, which the
       first subtractions remove from sums they were never added to.
     - high
     - After a clear, the oldest term is subtracted only when at least 2L
       samples have been accepted since the clear.
     - reconfig, with a reconfiguration directly after a full-power burst
   * - 11
     - A burst is not tied to the reference entry under which it was captured,
       so an APPLY during the est passes mixes two entries.
     - medium
     - The entry goes with the configuration to smp, comes back in every
       descriptor, and every est pass of a burst uses that entry.
     - reconfig
   * - 12
     - A bank released while a sync word is passing gives a burst that starts
       with stale samples.
     - medium
     - A qualified peak is captured only when the bank holds the whole sync
       word without a gap. Otherwise it is an overrun.
     - backpressure
   * - 13
     - The OCC's launch pulse can merge with the last shift pulse when scan_en
       falls early in a scan_clk high phase.
     - high
     - The fast pulses start only after a scan_clk rise that the scan gate did
       not pass.
     - OCC netlist simulation, sweeping the scan_en edge over its window and
       the fast clock's phase
   * - 14
     - The frequency pass uses the lag-1 autocorrelation of the preamble, whose
       error is about 1.4·σ/(P-1) and grows into a phase error across the
       payload. In the generated cases it sets the EVM (3% to 45% at 28 to 35
       dB SNR), not the noise.
     - medium
     - The pass also forms a fine lag sum at D = floor(2P/3) in the same read
       of the preamble, and the lag-1 angle only resolves the fine angle's
       ambiguity of a turn over D. Over 200 generated bursts at P = 60 and
       30 dB SNR the RMS error fell from 6.11 to 2.02 angle units, 1.004 times
       the least-squares phase slope, and the RMS EVM from 9.79% to 6.13%.
     - frequency estimate figure (run record Frequency estimate figure), the
       exact bench runs against the regenerated cases
   * - 15
     - The plan asks for eight chains of one domain each, shared out by flop
       count, with the longest at most 15% above the mean. With 3,418 est,
       2,869 smp and 126 APB flops on chains the mean is 801.6 and the
       longest may hold 921. The est flops then need four chains and the smp
       flops four, and the APB flops a ninth, so no split of eight chains
       meets all three rules. The best (four est chains of 855, three smp
       chains of 957) is 19.4% above the mean.
     - medium
     - The APB flops lead one smp chain as a single segment next to its scan
       input, followed by a lock-up latch on the APB clock that is open while
       that clock is low. Four est chains of 854 or 855 and four smp chains of
       748 or 749 leave the longest 6.7% above the mean. The crossing from APB
       to smp is the only one, and the latch holds its data for half a
       scan_clk period, so its shift hold doesn't rest on the skew between the
       trees (20.4 ns of hold slack at the fast corner on the routed layout).
     - floorplan and scan check (chain lengths, one crossing with its latch),
       scan shift simulation, shift-mode hold at both corners

   * - 16
     - The longer frequency pass meets the previous burst's apply pass on the
       single capture read channel. With back-to-back bursts the apply pass of
       burst N ends after burst N+1's frequency pass has started, its last
       symbols wait, and if the frequency pass holds the channel each burst
       starts later than the one before, until a long stream misses 1,080.
     - medium
     - Each bank has its own read channel, driven by the pass that owns the
       bank. Consecutive bursts lie in different banks, so the two passes
       never wait for each other.
     - workload run (verdict latency), long_run run of 100 back-to-back
       bursts (latency not growing from burst to burst)
   * - 17
     - The turn index of the unwrap is wrong when the angles wrap. At P = 60
       and f = 1/60 cycle a symbol the fine angle and D times the coarse angle
       both wrap, the index reads 0 and the estimate is -546 instead of
       1,092. Every offset above 1/80 cycle a symbol would fail.
     - high
     - Both angles are read as signed 16-bit values, D times the coarse angle
       is a signed 22-bit product, the index lies within ±20 and the unwrapped
       angle is a signed 22-bit value. The division by D rounds halves away
       from zero.
     - cases run, frequency_offset case (±1/60, ±1/49 and ±1/48 cycle a
       symbol, model against RTL); the case generator fails with the wrapping
       arithmetic
   * - 18
     - For P = 1 the fine lag is zero and the estimate divides zero by zero,
       so the model and the RTL can't agree.
     - low
     - Δ = 0 for P = 1, the lag-1 angle for P = 2, and D = floor(2P/3) from
       P = 3.
     - cases run, short_preamble case (P = 1, 2 and 3)
   * - 19
     - A die area locked before the revision would fail for good, because the
       floorplan sized the core from the netlist and the added accumulators
       grow it past the frozen outline.
     - medium
     - The floorplan places the frozen outline, as the chip plans around it,
       and only the starting utilization moves. The floorplan and scan check
       holds it at 52% within half a point and the die area against the
       locked goal.
     - floorplan and scan check, die-area goal of the sign-off command
   * - 20
     - Stitching by location with the scan ports and the register file on the
       south edge can run a chain from APB flops into smp flops and back, so
       the smp-to-APB crossing has no latch and its shift hold rests on the
       skew between trees.
     - low
     - The APB flops form one segment right after the chain's scan input, so
       the only crossing is APB to smp, with its latch on the APB tree.
     - floorplan and scan check (one crossing, with its latch), scan shift
       simulation through every chain, shift-mode hold at both corners

   * - 21
     - The frozen outline leaves about 17,000 µm² of cells before the starting
       utilization leaves 52% by more than half a point. The revision's
       estimate of 20,000 µm² would already give 52.58%, and the revised
       netlist added 25,394 µm², so it starts at 52.75%.
     - medium
     - The outline and the die stay as frozen. The estimator's sums take the
       widths their values can reach (40 and 39 bits), and synthesis runs at
       high effort, about 1% less cell area. The netlist starts at 52.31%.
     - floorplan and scan check (utilization against 52% within half a point)
   * - 22
     - Every mode held scan_en constant, so no timing check covered its two
       changes around a capture. Its window rested on one gate simulation,
       which failed at the slow corner for a fall 0.5 ns after the scan_clk
       rise at the pin, where the change reached the flop that records the
       fall at its own clock edge.
     - medium
     - scan_en is free in shift, where every scan flop, both OCC scan gates,
       the recording flops and the clock gates' test enables run on
       scan_clk, so its budget of 0 to 20 ns from the mean arrival is checked
       for setup and hold at both corners. The window at the pin follows from
       that budget and the clock arrivals, and the tester's change at 1.5 to
       20.5 ns after a rise lies inside it on both layouts of release 1.4
       (specification, Timing modes and The 125 MHz grade).
     - shift-mode setup and hold of the sign-off command at both corners
       (``make scan-enable-timing`` names each group of pins), OCC
       simulation with routed delays sweeping the window from 1.5 ns at both
       corners (``make occ-timed``)
   * - 23
     - The frequency pass floors both components of z_k, a mean bias of
       -0.5 unit each. At the weakest level that the specification admits
       (on-time RMS 320) the fine lag sum picks it up, the estimate's error
       is 1.40 times the least-squares slope's, and the weak burst of the
       frequency_offset case is 4.9 units off and fails at 11.4% EVM.
     - medium
     - Release 1.2 rounds z_k to nearest with halves up, as a functional ECO
       on the routed database of release 1.1 (1.01 times the slope's error,
       the weak burst at 3.34% EVM). Release 1.1 keeps the floor.
     - frequency_offset case on the ECO's patched copy (bench of
       signoff/bmt_eco.toml), whose weak burst's EVM field and verdict are
       goals of that configuration (274 and a pass; release 1.1's RTL gives
       935 and a fail, and both goals fail on it); run records Rounding of
       z_k for weak bursts and Functional ECO of the z_k rounding
   * - 24
     - The netlist checks run est_clk at 8.510 ns whatever layout they read.
       The latency check passes no period to the bench, and the OCC, X and
       scan benches hold it as a constant, so on the grade's netlist they
       would pass at the release's period and prove nothing at 8.000 ns.
     - high
     - Each check takes the period as an argument (release value by
       default), passes it to its bench, prints the period that the bench ran
       at, and fails when it is missing or differs. make passes
       ``EST_CLK_PERIOD``, which the grade's build sets to 8.000 ns.
     - ``make grade-checks`` (latency, OCC with and without routed delays,
       scan shift and X checks at 8.000 ns, each printing "asked 8.000 ns,
       bench ran at 8.000 ns"); ``make period-check-bad`` fails on a bench
       forced to 9.000 ns; run record The 125 MHz grade
   * - 25
     - A setting that the grade needs for closure could reach the release's
       build and change release 1.1's rebuild, and the check that ``make
       eco`` makes compares build/flow only before and after the ECO, so a
       changed rebuild would pass unseen.
     - high
     - The grade's settings stand in grade/settings.tcl and in make
       variables that only ``make grade`` sets, with the release's values
       as defaults. ``make signoff`` compares build/flow's final DEF and
       synthesized netlist with release 1.1's committed checksums
       (release_1_1.sha256), and the ECO's with release 1.2's, and fails on
       any difference.
     - ``make release-1-1-sums`` and ``make release-1-2-sums`` in the release
       run of ``make signoff``; ``make release-sums-bad`` fails on the
       grade's layout; run record Release 1.3
   * - 26
     - The utilization window of the floorplan check (52.0% within 0.5
       point) applies on the frozen outline, which leaves about 6,400 µm² of
       cells above release 1.1's 52.31%. A synthesis at 8.000 ns can add
       more than that and fall outside the window.
     - medium
     - The patched copy was floorplanned from syntheses at both periods
       before any layout: 52.40% at 8.510 ns and 52.501% at 8.000 ns, which
       falls outside. The grade is synthesized at 8.510 ns, as the release
       is, and timed at 8.000 ns from the floorplan on.
     - the floorplan check on the grade's layout (``make grade-checks``,
       52.40%); run record The 125 MHz grade
   * - 27
     - The ECO's and the grade's benches both read the patched copy. Two
       jobs that write the copy at once break each other, so a CI that runs
       them as separate parallel jobs, each with its own ``make
       eco-source``, fails at random.
     - medium
     - CI runs the grade's bench in the ECO's job, after its one ``make
       eco-source``. ``make signoff`` writes the copy once before the
       frozen design with the ECO and the grade run side by side, and the
       ECO's build then skips its own write.
     - ``.ci/run`` on a clean clone; run record Release 1.3
   * - 28
     - If the grade missed 8.000 ns and its item were listed as open, a
       release run with ``--release`` for all three layouts would fail on
       the listed item, so the release could not be made for the frozen
       design and the ECO either.
     - medium
     - The grade's run takes its own flags (``GRADE_SIGNOFF_FLAGS``, the
       release's by default), so a listed miss could run without
       ``--release`` and end SIGNOFF OPEN while the frozen design and the
       ECO keep ``--release``. The grade met 8.000 ns, so the release ran it
       under ``--release`` too.
     - the release run of ``make signoff``; run record Release 1.3
   * - 29
     - A descriptor that waits for room in a full queue when smp is reset is
       accepted after the reset as a live burst. Its samples never come, so
       the est pipeline waits on the read rule for good (an overrun one gets
       an overrun record).
     - high
     - est remembers an smp reset that came while a descriptor request was
       pending, and marks the descriptor aborted when it is accepted, without
       taking its bank.
     - reset_smp_waiting, reset_smp_overrun; run record Release 1.4
   * - 30
     - APPLY's applied fields show the configuration that est last sent, so
       after an smp reset they read the entry and threshold that smp lost.
     - medium
     - Own registers hold the entry and threshold that smp acknowledged, and
       clear while smp is in reset and at an est reset.
     - reset_smp_apply; run record Release 1.4
   * - 31
     - Each domain's copy of another domain's reset state is asserted
       asynchronously and read as data, so a reset in the setup window of an
       edge can split flops. An est reset during an APB access to est can
       then hang the APB bus, or report a write that never reached est.
     - high
     - The copy is a register of the receiving clock (``bmt_state_sync``),
       and the APB side ends an access cut by an est reset from that
       register, within two cycles.
     - reset_est_access, under the split-edge netlist runs; run record
       Release 1.4
   * - 32
     - A reset that falls in the cycle of a host write can reach the reference
       SRAM's address, data and enables through logic with no register of
       est_clk between, so the host's word can land at a wrong or mixed
       address.
     - high
     - The reset states reach est only through their registers, and the held
       APB access, the est answer and the configuration keep their values
       through every reset.
     - reset_reference_write, under the split-edge netlist runs; run record
       Release 1.4
   * - 33
     - An est reset alone clears the flops ahead of the reference SRAM's
       enables and address (the pipeline's read flags, the apply state, the
       host's pending flag) at once, each through its own branch. In the
       setup window of an edge it can turn a pipeline read into the host's
       write at a mixed address, which corrupts an entry that the host never
       wrote.
     - high
     - The est pipeline (the capture's read side, the scheduler, the estimator,
       the rotator, the equalizer, the EVM unit and the reference) takes the
       est reset from a copy of its state in a register of est_clk
       (``bmt_state_sync``), so it reaches those pins only at an edge.
     - reset_reference_write, under the split-edge netlist runs with the
       reference SRAM pins as sinks of the est reset; run record Release 1.5
   * - 34
     - An APPLY whose request falls due while smp is in reset is never sent,
       but the equal request and acknowledge end it as if smp had taken it,
       so APPLY shows an entry and threshold that smp does not hold.
     - medium
     - An apply whose request falls due while smp is in reset ends at once,
       dropped, so the applied fields change only when smp answers a request
       that was sent.
     - reset_smp_apply_drop; run record Release 1.5

The review also recomputed these figures without finding a fault: the trigger
path takes 9 cycles against 10, a record follows its burst's last sample by
about 170 est_clk cycles against 1,080, and the east budgets leave 2.84 ns
(acq) and 4.85 ns (rec) inside the block. In shift all port registers run on
scan_clk through three trees, so the trees are balanced in shift.

Descriptor sender and the smp reset
-----------------------------------

The descriptor sender is cleared by an est reset but not by an smp reset. A
strobe that has been given has told the acquisition controller that a burst
is coming, so its descriptor must reach est, which answers it with an aborted
record. Clearing the sender with the smp domain would leave a strobe with no
record, and every strobe must be answered by exactly one record. The sender
holds only the descriptor and its request, both stable during the smp reset,
and est's receiver is not cleared by an smp reset either, so the handshake
never sees a one-sided reset. The reset_smp run checks one record for every
strobe, with the reset in each cycle of the descriptor handshake.
