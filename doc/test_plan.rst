Test plan
=========

The testbench is self-checking. It drives the ports from the case files that
the reference model writes, and compares every record (all 64 bits), every
strobe with its index and descriptor, and every symbol that the host reads
back with the model. The same runs are made on the RTL and on the netlists.
Each run prints its progress and ends with a pass or fail line, and the
workload run also prints the figures that the sign-off limits hold.

Testbench runs
--------------

============ ======================================================================
run          what it covers
============ ======================================================================
workload     At least eight back-to-back bursts of 1,024 samples with a guard of
             16 samples, mixed QPSK, 16QAM and 64QAM, frequency offsets and
             noise, with ``rec_tready`` always high. Checks every strobe and
             record, the trigger latency (the same for every burst, at most 10
             smp_clk cycles) and the verdict latency (at most 1,080 est_clk
             cycles). Gives the activity for the power analysis.
apb          Every register and window: reset values, writes and read-back,
             read-only and unmapped and unaligned addresses (PSLVERR), APPLY while
             busy and while smp is in reset, est resources while est is in reset,
             and an access in the first cycle after each reset ends.
reset_est    est reset alone in mid-traffic, after odd and even numbers of bursts,
             starting in each cycle of the descriptor, release and configuration
             handshakes and of an APB access to est. Checks that only est loses
             records, and an access and a sample in the first cycle after the
             reset.
reset_smp    smp reset alone in mid-traffic, starting in each cycle of the
             descriptor handshake. Checks one record for every strobe (aborted
             ones included), the dropped samples, and that no trigger fires until
             the host applies again.
reset_apb    APB reset alone in mid-traffic and in each cycle of an APB access to
             est. Checks that the applied configuration and the traffic go on,
             and that the register file and the freeze bits return to their reset
             values.
reset_all    The three resets together and overlapping, at the minimum length of
             100 ns, from a random start state, and starting in each cycle of a
             transfer between clocks.
backpressure ``rec_tready`` held low for long stretches: record order, the FIFO
             full stall at four records and not five, overruns with no free bank,
             lost peaks while the descriptor handshake is busy, and the lost
             counts held at their saturation values (127 at the trigger, 255 in
             the record) after 295 lost peaks.
cases        Five cases in turn, each after a reset. Changes of L and of the
             reference entry between bursts, an APPLY during a burst, and a
             reconfiguration directly after a full-power burst. A sync word of
             L = N_TAPS symbols, which uses every tap and the last word of the
             delay line. Frequency offsets of ±1/60, ±1/49 and ±1/48 cycle a
             symbol, a burst at the weakest level before the gain saturates,
             preambles of one to three symbols, and strong bursts near ±90
             degrees whose residual sum is wider than 20 bits in Q alone.
             In the ECO's patched copy (release 1.2) the run also prints the
             EVM field and verdict of the weak burst, the last burst of
             frequency_offset, from the block's record; the ECO's sign-off
             configuration holds them as goals (verdict passing, EVM at most
             819, entry 5's limit of 10%). On the RTL of release 1.1 with its
             own cases the same bench prints 935 and 0, and both goals fail.
freeze       A store frozen during sustained bursts, all 512 words read over APB
             and compared with the model's burst, and the STOREn status.
long_run     One hundred back-to-back bursts. Checks every record exactly and that
             the verdict latency of the last ten bursts is at most 4 est_clk
             cycles above the first ten's.
============ ======================================================================

The delivered bench adds six runs of resets that cut a transfer between
domains, which run in the extra bench. They check the aborted record of a
descriptor that waits for room in a full queue, or for its acknowledge as an
overrun, when smp is reset (reset_smp_waiting, reset_smp_overrun), APPLY's
applied fields after an smp reset (reset_smp_apply) and with an smp reset
swept across an apply (reset_smp_apply_drop), an est reset during an APB
access to est (reset_est_access), and the reference library after an smp,
APB or est reset during a host write (reset_reference_write).

The capture wrapper holds an assertion that no read of an incomplete bank
reaches the write address minus two, and it is checked in every run. Every
run also checks that ``apb_pslverr`` is low in each cycle in which
``apb_pready`` is low.

The sign-off command's extra benches are built with the define MEMORY_CHECKS,
so their thirteen runs also check the pins of every SRAM against the ports (the
Memories section of the specification): each sample written once at its
address, reads only of owned and written samples, reference writes only by
the host, reads only for a host access, an apply or a burst in est, and whole
apply passes into the symbol stores. Probes bound into the macro models take
the pins, so the checks also run in the mutant runs on the flattened design.
They do not run on netlists.

Project scripts
---------------

================================ =====================================================
script                           what it covers
================================ =====================================================
scan shift simulation            A pattern shifted through every chain of the netlist,
                                 in and out, in shift mode.
four-state reset simulation      From an unknown state, every control output is known
                                 after each reset.
OCC netlist simulation           Exactly two fast pulses for each capture request, none
                                 during shift, and no cut pulse at either handover,
                                 sweeping the fall of ``scan_en`` over a scan_clk
                                 period and the phase of the fast clock.
floorplan and scan check         The placed design and the flow settings against the
                                 floorplan and scan targets: utilization, keep-outs,
                                 pin sides, macro orientation, chains and routing
                                 layers. Runs in CI.
clock measurement                Insertion delay and skew of est_clk and smp_clk, and
                                 the arrival of the port registers in every mode.
split-edge netlist runs          The reset runs on the synthesized netlist, with every
                                 flop and SRAM pin that reads another domain's
                                 asynchronous state, and every reference SRAM pin
                                 that the est reset can change between edges, taking
                                 either side of each change, under seven patterns of
                                 sides.
reset runs on release 1.2        The first three new runs on release 1.2's RTL, and
                                 the split runs on its netlist, must fail.
reset runs on release 1.4        reset_smp_apply_drop on release 1.4's RTL, and the
                                 reference write under the est reset on its netlist,
                                 must fail.
================================ =====================================================

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and makes the equivalence, crossing, timing, physical
and power checks. The project writes no test of those checks.
