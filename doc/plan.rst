Burst modulation trigger
========================

The burst modulation trigger (`bmt`) finds bursts in the sample stream of the
digital down-converter (DDC), fires a trigger for the acquisition controller
and grades each burst. It correlates every sample against a sign-quantized sync
word, captures the burst in a ping-pong buffer, estimates timing, frequency and
carrier phase from the preamble, trains a three-tap equalizer on the preamble,
applies it to the whole burst, and sends the RMS error vector magnitude (EVM)
and a pass or fail verdict as a 64-bit record. It is one flat level in IHP
SG13G2 with eight SRAM macros.

This document is the specification. The ports and registers are specified in
the interface document, and the bit-exact behaviour of every datapath is
implemented by the reference model (model/bmt_model.py), which follows the
rules given here.

Units
-----

=================== ======== ==============================================================
unit                clock    function
=================== ======== ==============================================================
bmt_ingress         smp      registers ``ddc_*``, drops samples while smp is in reset
bmt_correlator      smp      delay line, sign-weighted taps, pipelined adder tree
bmt_energy          smp      two interleaved sliding energy sums
bmt_trigger         smp      correlation power, threshold, local peak, arm, holdoff, banks,
                             burst descriptors, east port registers
bmt_capture         both     four two-port SRAMs, write control (smp), read port (est),
                             write address and complete flag crossings
bmt_scheduler       est      descriptor queue, pass sequencing, read rule, bank release
bmt_estimator       est      frequency pass, phase pass, gain
bmt_rotator         est      phase accumulator and pipelined CORDIC rotation
bmt_equalizer       est      three complex taps, LMS training, apply pass
bmt_evm             est      slicer, error power, division, square root, verdict
bmt_record          est      four-entry record FIFO and ``rec_*`` port
bmt_reference       est      reference SRAMs, host and pipeline access, configuration apply
bmt_symbol_store    est      symbol SRAMs, freeze, host readout
bmt_apb_regs        apb      APB decoder and the APB-side register file
bmt_apb_bridge      both     four-phase APB to est handshake
bmt_occ             each     on-chip clock controller of est_clk and smp_clk
bmt_clock_mux       apb      apb_clk or scan_clk
bmt_clock_gate      est      latch-based clock gate with test enable
bmt_sync            each     two-flop synchronizer
bmt_reset_sync      each     reset synchronizer with scan bypass
bmt_state_sync      each     registered copy of a domain's reset state, with scan bypass
=================== ======== ==============================================================

The correlator length is the package constant ``N_TAPS`` (24 to 48), which sets
the longest sync word.

Samples and bursts
------------------

A sample is a 32-bit word {Q, I} of two 16-bit two's complement values. A
sample is accepted at every rising edge of smp_clk at which ``ddc_tvalid`` is
high. The DDC delivers two samples per symbol.

A burst has 1,024 samples, numbered 0 to 1,023 from its first sample. The
on-time sample of symbol k is sample 2k, so a burst holds 512 symbols. The
first P symbols (1 to 60) are a known preamble, and its first L symbols
(1 to N_TAPS, L at most P) are the sync word. The sync word's last sample is
sample 2(L-1). Bursts may follow each other with a guard of 16 samples, so one
burst starts every 1,040 smp_clk cycles (1,086 est_clk cycles).

Trigger path
------------

Correlator input
    Every accepted sample x is reduced to 12 bits a component by an arithmetic
    shift right by 4 (``xc = x >>> 4``). The delay line holds the last
    2·N_TAPS+1 reduced samples, ``d[0]`` the newest.

Taps
    Tap position j (0 to N_TAPS-1) reads ``d[2j]``. For a sync word of length L
    with sign bits (sI_k, sQ_k) for symbol k (1 means negative), position j
    < L carries the signs of symbol L-1-j, and positions j >= L are off. With
    weights ``a = 1 - 2·sI`` and ``b = 1 - 2·sQ``, a position adds
    ``a·dI + b·dQ`` to CI and ``a·dQ - b·dI`` to CQ (the product with the
    conjugate of the sign symbol).

Correlation
    C(t) = CI + j·CQ is the sum over all positions for the newest sample t.
    Each component lies between -4,096·N_TAPS and 4,096·N_TAPS, so it needs
    14 + floor(log2(N_TAPS)) bits (19 at N_TAPS = 32).

Energy
    e(t) = xcI² + xcQ² of the newest reduced sample (24 bits unsigned). Two
    accumulators, one for each sample phase, hold E = e(t) + e(t-2) + ... +
    e(t-2(L-1)). On every accepted sample the accumulator of the current phase
    adds e(t) and subtracts e(t-2L), which is read from ``d[2L]``. The phase
    bit toggles on every accepted sample. A clear sets both accumulators, the
    phase bit and a sample count n to zero. The subtraction is made only when n
    is at least 2L (n counts the samples accepted since the clear, before the
    current one), so the delay line's old contents never enter a sum after a
    clear. E(t) is the current phase's accumulator after the update
    (30 bits).

Power and threshold
    Pc(t) = CI² + CQ². The threshold ``thr`` is a 16-bit unsigned number with 8
    fraction bits. Sample t is above threshold when
    ``Pc(t)·256 > thr·E(t)``. For a clean sync word ``Pc/E = 2L``, so a
    threshold of ρ·2L triggers at a normalized correlation above ρ.

Local peak
    Sample t is a peak when it is above threshold, ``Pc(t) > Pc(t-1)`` and
    ``Pc(t) >= Pc(t+1)``, where t-1 and t+1 are the neighbouring accepted
    samples. The test is made when sample t+1 has been accepted.

Qualification
    A peak at t qualifies when every condition holds: a configuration is
    applied and at least 2·N_TAPS+2 samples have been accepted since it was
    taken, counting sample t+1 and every sample accepted from the second
    smp_clk edge before the take (refill), ``acq_arm`` is high and ``acq_holdoff`` low (the
    values sampled at edge t+8), no burst window is
    open, and smp's copy of the est reset state shows est out of reset. A burst window opens at a
    strobe and closes after the peak test of the burst's sample 1,022, so a
    peak on sample 1,023 can qualify. A configuration that waits for a burst
    window is taken at the ninth smp_clk edge after the edge that accepted the
    burst's sample 1,023, unless a peak on sample 1,023 qualifies there.

Capture condition
    A qualified peak at t is captured when the current bank holds every sample
    from t-2(L-1) on without a gap, that is, when at least 2L-1 samples,
    counting t, have been written into it since it was last started. Otherwise
    the peak is an overrun: nothing is captured, and the overrun is counted.

Strobe
    A qualified peak gives a strobe (``acq_trigger`` high for one cycle) when
    the descriptor handshake to est is free. A qualified peak that can't send
    its descriptor (the previous one is not yet acknowledged) gives no strobe
    and counts as lost. The strobe is exactly 9 smp_clk cycles after the edge
    that accepted sample t, where t is the on-time sample of the sync word's
    last symbol: the edge that accepts sample t is edge 0, and the edge at which
    ``acq_trigger`` is first sampled high is edge 10, so the register that
    drives it is set at edge 9. The latency is defined for an uninterrupted
    sample stream.

The pipeline spends the 9 cycles as follows: delay line (1), terms (1), adder
tree (2), Pc and thr·E (2), compare (1), local peak (1) and qualification (1).

Burst start
    The burst's first sample is the sync word's first sample, t-2(L-1). Its
    bank address is the address at which sample t was written minus 2(L-1),
    modulo 1,024.

Descriptor and east port
    With a strobe, ``acq_index`` = {bank, start address} and ``acq_desc`` =
    {overrun, entry[2:0], sequence[4:0], lost[6:0]} are valid in the same
    cycle and held until the next strobe. ``overrun`` is 1 when nothing was
    captured. ``entry`` is the reference entry of the applied configuration,
    ``sequence`` counts strobes modulo 32 from 0 after an smp reset, and
    ``lost`` is the number of qualified peaks since the previous strobe that
    gave no strobe, saturating at 127. The same fields, with
    lost saturating at 255, go to est as the burst descriptor.

Capture buffers
---------------

There are two banks. Bank b is made of cb(2b) for even sample addresses and
cb(2b+1) for odd ones, each a two-port 512x32 SRAM addressed by the sample
address shifted right by one. Port A writes on smp_clk, port B reads on
est_clk. The word is the sample {Q, I} unchanged.

Each bank has its own 10-bit write address, which holds the address of the
next sample to be written and advances by one, modulo 1,024, for every sample
written. It never jumps, so it crosses to est as a Gray code. Each bank also
has a complete flag.

While no burst window is open the current bank is written as a ring. At a
captured strobe the bank keeps writing up to and including the burst's sample
1,023, then its complete flag is set, the bank is owned by est, and writing
moves to the other bank if it is free. A bank that is started continues from
its own write address. If the other bank is not free, samples are not written
until est releases a bank, and the gap-free count of the capture condition
restarts from zero. A release clears the bank's complete flag and frees it.

On est, the scheduler reads sample n of a burst (bank address (start + n)
mod 1,024) only when the bank's synchronized complete flag is set, or when
(wa - start) mod 1,024 >= n + 2, where wa is the bank's synchronized write
address. The margin of two samples covers the two-port macro, which has no
collision handling.

Each bank has its own read channel on port B of its two macros, driven by
the pass that owns the bank's burst. Consecutive bursts lie in different
banks, so the next burst's frequency pass and the current burst's apply pass
read at the same time and never wait for each other.

Est pipeline
------------

The scheduler keeps a queue of four descriptors and handles them in order.
An overrun descriptor gives an overrun record with no processing. A captured
burst goes through five passes. The descriptor's entry selects the reference
entry whose P, L, modulation, EVM limit and preamble every pass of that burst
uses, so a reconfiguration during a burst affects the next burst only.

=========== ============================================ ==================
pass        work                                         units
=========== ============================================ ==================
frequency   lag autocorrelation of the preamble          estimator
phase       mean residual phase and gain                 estimator, rotator
training    LMS on the preamble                          rotator, equalizer
apply       equalize every symbol, store, error power    rotator, equalizer, evm, symbol store
finish      mean error power, square root, verdict       evm, record
=========== ============================================ ==================

The frequency pass of the next burst may run while the current burst is in
its apply or finish pass. The phase pass starts when the rotator is free.
Symbols are read from the bank as y_k = sample 2k, with the read rule above.
Reference entry e holds preamble symbol p_k at word 64e + k.

Arithmetic shifts round toward minus infinity. ``sat(v, w)`` clamps v to the
w-bit two's complement range. Angles are 16-bit, 65,536 units a turn, and wrap.

Frequency pass
    For k = 0 to P-1, z_k is y_k times the conjugate of p_k, scaled by
    2^-15. Release 1.1 floors it:
    ``zI = sat((yI·pI + yQ·pQ) >>> 15, 18)``,
    ``zQ = sat((yQ·pI - yI·pQ) >>> 15, 18)``.
    Release 1.2, a functional ECO, rounds it to the nearest integer, with
    halves rounded up:
    ``zI = sat((yI·pI + yQ·pQ + 16384) >>> 15, 18)``,
    ``zQ = sat((yQ·pI - yI·pQ + 16384) >>> 15, 18)``.
    The floor leaves a mean of -0.5 unit in each component, which spreads Δ
    when z_k is small (about 80 units at an on-time RMS of 320). The phase
    pass uses the same z_k. A lag sum at lag m is
    ``A(m) = sum over k = m..P-1 of z_k·conj(z_(k-m))``, with
    ``AI += zI_k·zI_(k-m) + zQ_k·zQ_(k-m)`` and
    ``AQ += zQ_k·zI_(k-m) - zI_k·zQ_(k-m)``. Every z is at most 2^16 in
    magnitude, so a product term is at most 2^33 and the sums never leave
    40 bits for A(1) (at most 62 terms) and 39 bits for A(D) (at most 21),
    which are the widths of the accumulators.
    The pass forms the coarse sum A(1) and the fine sum A(D), with
    ``D = floor(2P/3)`` (40 for P = 60), in the same read of the preamble.
    The vectoring CORDIC (below) gives their angles c = angle(A(1)) and
    f = angle(A(D)), both read as signed 16-bit values. The fine angle has an
    ambiguity of a turn over D, which the coarse angle resolves:
    ``n = (D·c - f + 32768) >>> 16``, a value from -20 to 20, and
    ``N = f + 65536·n``. The product D·c and N are signed 22-bit values and
    never wrap. The per-symbol frequency is N/D rounded to the nearest
    integer, with halves rounded away from zero:
    ``Δ = sign(N)·floor((|N| + floor(D/2)) / D)``, taken as a 16-bit angle.
    For P = 2 there is no fine sum and Δ = c, and for P = 1 there is no lag
    at all and Δ = 0.

Phase pass
    For k = 0 to P-1: ``r_k = ROT(z_k, -Δ·k)``. ``B = sum of r_k``
    (26 bits a component). The vectoring CORDIC gives θ0 = angle(B) and its
    magnitude output mB with the normalizing shift sB. With
    ``S = sum of pI² + pQ²`` over the preamble, the gain is
    ``c0 = min(131071, floor((S·26981 >> (sB + 16)) / mB))``, and 131071 if mB
    is zero. c0 has 13 fraction bits.

Vectoring CORDIC
    Normalize (X, Y): sh is the smallest shift that brings X >>> sh and
    Y >>> sh into the 20-bit range. If x < 0, negate both and start the angle at
    32,768, else at 0. Then for i = 0 to 15: if y >= 0, ``x += y >>> i``,
    ``y -= x_old >>> i``, ``angle += atan_i``; else ``x -= y >>> i``,
    ``y += x_old >>> i``, ``angle -= atan_i``. The results are the angle and
    the magnitude x (gain 1.6468), with 24-bit internal values. A zero vector gives the
    angle 18,182 and magnitude 0.

Rotation CORDIC
    ROT(u, φ) rotates an 18-bit vector by φ. The quadrant is
    ``q = ((φ + 8192) >> 14) mod 4`` and the residual ``r = φ - 16384·q`` as a
    signed 16-bit value. The vector is first turned by q quarter turns
    (q = 1: (x, y) becomes (-y, x)). Then for i = 0 to 15: if r >= 0,
    ``x -= y >>> i``, ``y += x_old >>> i``, ``r -= atan_i``; else
    ``x += y >>> i``, ``y -= x_old >>> i``, ``r += atan_i``. The result has
    gain 1.6468 and fits 20 bits, with 21-bit internal values.

atan table
    ``atan_i = round(atan(2^-i)·65536/(2π))``: 8192, 4836, 2555, 1297, 651,
    326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Rotated symbols
    ``v_k = sat((ROT(y_k, φ_k)·c0) >>> 13, 16)`` a component, with
    ``φ_k = -(θ0 + Δ·k)`` kept by a phase accumulator. v_k is at the
    reference scale.

Training pass
    Taps a0, a1, a2 (16 bits, 14 fraction bits) start at 0, 16384 and 0. The
    output is ``o_k = sat((a0·v_(k-1) + a1·v_k + a2·v_(k+1)) >>> 14, 16)`` a
    component, with complex products and v outside 0 to 511 read as zero. For
    k = 1 to P-2 in order: ``e_k = sat(p_k - o_k, 17)`` a component, then for
    m = 0, 1, 2: ``a_m = sat(a_m + ((e_k·conj(v_(k-1+m))) >>> 15), 16)``,
    all three with the same e_k.

Apply pass
    For k = 0 to 511, o_k with the trained taps. Word k of the symbol store is
    {oQ, oI}. For k = P to 511, the slicer gives the nearest
    point d_k and the error power ``(oI - dI)² + (oQ - dQ)²`` is added to a
    48-bit sum. The bank is released after the last read.

Slicer
    Each component is sliced alone with the unit u of the modulation (QPSK
    5,793, 16QAM 2,591, 64QAM 1,264) and n levels a sign (1, 2 or 4):
    ``idx = clamp(floor(x / (2u)), -n, n-1)``, ``d = (2·idx + 1)·u``.
    The reference constellations have an RMS amplitude of 8,192.

Finish
    ``mean = floor(sum / (512 - P))``, ``evm = min(65535, floor(sqrt(mean)))``.
    The verdict passes when evm is at most the entry's EVM limit. EVM in
    percent is evm / 8,192 · 100.

Record
    A processed burst gives a record with status 0. The record formats are in
    the interface document.

The verdict latency budget, for P = 60, is as follows. The preamble is in the
bank about 125 est_clk cycles after the burst's first sample. The frequency pass
takes about 130 cycles (a second read of symbol k-D for each k from D, two
angles and the division by D), the phase pass about 110, training 6 cycles a
symbol (about 350), so the apply pass starts about 715 cycles into the burst.
At one symbol a cycle it can't pass the write address, and it ends about 160
cycles after the burst's last sample. The finish pass takes about 60 cycles,
so a record follows its burst's last sample by about 220 est_clk cycles plus
the pipeline depth, against the limit of 1,080. The workload run measured 252
cycles at most.

Memories
--------

============================= ================================= ===================================
instances                     macro                             contents
============================= ================================= ===================================
u_capture/u_cb0 .. u_cb3      RM_IHPSG13_2P_512x32_c2_bm_bist   capture banks, {Q, I}
u_reference/u_ref0, u_ref1    RM_IHPSG13_1P_256x32_c2_bm_bist   entries 0 to 3 and 4 to 7
u_symbol_store/u_sym0, u_sym1 RM_IHPSG13_1P_512x32_c2_bm_bist   equalized symbols of a burst
============================= ================================= ===================================

A reference entry has 64 words: 60 preamble symbols {Q, I}, three words of sync
signs, and a descriptor word.

====== ======================================================================
word   contents
====== ======================================================================
0-59   preamble symbol k at word k, {Q[15:0], I[15:0]}
60-62  sign bits of sync symbol k at word 60 + k/16, bit 2(k mod 16) = sI,
       bit 2(k mod 16)+1 = sQ (1 means negative)
63     [5:0] P, [13:8] L, [15:14] modulation (0 QPSK, 1 16QAM, 2 64QAM),
       [31:16] EVM limit
====== ======================================================================

Every DOUT is registered at the macro's pins, so a read has two cycles of
latency. DLY pins are tied high and the BIST inputs low.

An SRAM is enabled (MEN high) only in the cycles of its own clock in which
it is accessed, with WEN high for a write and REN high for a read, never
both. The table gives those cycles for each port.

=============== ===================================================================
port            enabled exactly in
=============== ===================================================================
cb(2b+i), A     the smp_clk cycle in which a sample is written into bank b at a
                sample address a with a mod 2 = i, as a write of word a >> 1 with
                the sample as data. A sample accepted at smp_clk edge n is
                written at edge n+2. Port A never reads.
cb(2b+i), B     the est_clk cycles in which the read channel of bank b issues a
                read of sample address a with a mod 2 = i, as a read of word
                a >> 1. Each bank has its own read channel, driven by the pass
                that owns the bank, so both banks can be read in one cycle, and
                port B of each macro serves at most one read a cycle. Port B
                never writes.
ref0, ref1      the est_clk cycles in which the reference port issues an access to
                entries 0 to 3 (ref0) or 4 to 7 (ref1): a pipeline read, a read of
                the configuration apply, or a host access, at most one a cycle and
                in that order of priority. A host access is issued once, two
                cycles before the bridge gets its answer, and is the only write.
                An apply reads word 63 of its entry, then, for an applied
                length L above 0, words 60 to 60 + min(2, floor(L/16)).
sym0, sym1      the est_clk cycles in which the apply pass issues a symbol to the
                store that it chose in its first cycle (a write), and the cycle
                in which a host read of that store is issued, two cycles before
                the bridge gets its answer. A pass that chose no store enables
                neither. One store can be written while the other is read.
=============== ===================================================================

Note that for L = 16 and L = 32 the apply reads one sign word more than the
sync word needs. The extra word is read and not used.

Clocks, resets and crossings
----------------------------

est_clk (8.510 ns, or 8.000 ns in the 125 MHz grade), smp_clk (8.888 ns) and
apb_clk (20 ns) are asynchronous to each other; scan_clk (40 ns) drives the
chains in shift. est_clk and smp_clk each pass through an on-chip clock
controller (OCC), and the APB domain through a clock mux.

Each domain has an asynchronous, active-low reset, asserted at once and
released through a two-flop synchronizer of its own clock (bypassed in
scan_mode). Every domain keeps a copy of the other domains' reset state in a
register of its own clock, which shows an assertion from its next edge and a
release two of its own cycles after the other reset ends. A domain's logic,
its handshake resets and its SRAM pins see another domain's reset only through
that register, so an assertion reaches them at an edge of their own clock and
never splits between flops. Data held for another domain (the APB access, the
est answer and the configuration) has no reset, so a reset never changes it
while the other side reads it. The est pipeline (the capture's read side, the
scheduler, the estimator, the rotator, the equalizer, the EVM unit and the
reference), whose logic reaches the reference SRAM pins, takes the est reset
from such a copy in a register of est_clk as well. It asserts at the first
est_clk edge after ``est_rst_n`` falls and releases two est_clk cycles after
it rises, as the rest of est does, because an assertion between edges could
move the pins of an enabled macro and write a reference word that the host
never wrote. The record FIFO, the symbol store and the bridge keep the
asynchronous assertion, so ``rec_tvalid`` falls at once. Each reset must be held low for at least 100 ns, which is
five cycles of apb_clk, the slowest functional clock. Every
receiving synchronizer is therefore cleared before the sender leaves reset.

============== ===================================================================
reset alone    effect
============== ===================================================================
smp_rst_n      The ingress drops samples, the correlator, energy sums, trigger and
               write control clear, both banks become free, and the applied
               configuration is lost, so no trigger fires until the host applies
               one again. The est side aborts every burst it has accepted and not
               finished, and a descriptor still in flight, with one aborted record
               each, in order.
est_rst_n      The est pipeline, queue, record FIFO and est registers clear, and
               records not yet sent are lost. The smp side frees both banks,
               inhibits triggers until the reset ends, and clears its descriptor
               sender. APB accesses to est resources end with PSLVERR.
apb_rst_n      The APB register file returns to its reset values. The applied
               configuration in smp and est is kept.
============== ===================================================================

The descriptor sender is the one exception to the rule that both ends of a
handshake are cleared by either reset: it is cleared by an est reset but not by
an smp reset, so a strobe that has been given always reaches the est side,
which then answers it with an aborted record. A strobe counts as given at the
smp_clk edge that sets ``acq_trigger``, even if an smp reset clears it before
the controller samples it, and its burst is answered with an aborted record.

============ ======================================== ==========================================
from, to     what                                     scheme
============ ======================================== ==========================================
smp to est   burst descriptor                         toggle request, held data, toggle acknowledge
smp to est   write address of each bank               Gray code, two-flop synchronizer
smp to est   complete flag of each bank               two-flop synchronizer
est to smp   bank release                             toggle for each bank
est to smp   configuration (signs, L, thr, entry)     toggle request, held data, toggle acknowledge
apb to est   APB access                               four-phase request and acknowledge, held data
apb to est   freeze bits                              two-flop synchronizer
each         reset state                              first stage cleared at once, second stage
============ ======================================== ==========================================

Modes, scan and OCC
-------------------

======== ========= ======= =========================================================
mode     scan_mode scan_en clocks
======== ========= ======= =========================================================
func     0         0       est_clk, smp_clk, apb_clk
shift    1         1       scan_clk on every chain, fast clocks only in the OCCs
capture  1         0       two fast pulses in each fast domain, APB domain on scan_clk
======== ========= ======= =========================================================

The OCC passes its fast clock through a latch-based clock gate when scan_mode
is low. When scan_mode is high, a second gate passes scan_clk while scan_en is
high. The two gate outputs are joined by an OR. A flop on scan_clk records that
scan_en was low at a rising edge of scan_clk, which is when the scan gate has
closed and its output is low. Two flops synchronize this to the fast clock, and
a counter then opens the fast gate for exactly two cycles (a launch and a
capture pulse). The fast pulses can't merge with a shift pulse, because they
begin only after a scan_clk rise that the scan gate did not pass. The tester
must hold scan_en low for at least three scan_clk periods, and change it
between 1.5 and 20.5 ns after a rising edge of scan_clk at the block's pin
(see Timing modes). The OCC's control flops run on the ungated clocks and are
on no chain.

Eight chains of mux-D scan flops are stitched by location after placement
(see Scan chains). The synchronizers' first stages and the OCC's flops stay
off the chains, and no chain ends on a synchronizer's first stage.

Functional clock gates stop the estimator, rotator, equalizer and EVM units
between bursts.

In capture, the tester must give each capture request its own fall and rise of
scan_en. The sequence is timed as follows. The first scan_clk rise after the
fall of scan_en comes at most 40 ns later. The two-flop synchronizer takes up
to three cycles of the fast clock, and the two pulses take two more, so the
pulses of the slower fast clock (smp_clk, 8.888 ns) end at most 44.4 ns after
that rise, and at most 84.4 ns after the fall. The next shift pulse can't come
before scan_en rises, which is at least 120 ns after the fall, so about 35 ns
separate the capture pulse from the next shift pulse.

Scan chains
-----------

Every functional flop becomes a mux-D scan flop (sg13g2_sdfrbpq_1) after the
floorplan, and the chains are stitched by location after the first global
placement. Four chains hold est flops and four hold smp flops. The 126 APB
flops are too few for a chain of their own, so they form one segment right
after the scan input of the first smp chain, followed by a lock-up latch and
that chain's smp flops. Each domain's chains are cut from one order along
bands of rows, with the APB segment at the head of the smp order, so a chain
never returns to the APB flops. The longest chain must be at most 15% above
the mean of all eight. scan_en is driven through a buffer tree of its own,
because it reaches every flop.

========== ================= ==================================================
chain      flops             contents
========== ================= ==================================================
0 to 3     854 or 855        est flops, split by location
4          126 + 622         APB flops, lock-up latch, smp flops
5 to 7     749               smp flops, split by location
========== ================= ==================================================

The counts are those of the frozen RTL, with a mean of 801.6 flops. The
longest chain (855) is 6.7% above it.

Every shift path but one stays inside one clock tree, so its hold margin
depends only on that tree's skew. The exception is the step from the last
APB flop to the first smp flop of chain 4, where the chain crosses from the
APB tree to the smp tree. A latch that is open while its gate is low
(sg13g2_dllrq_1, RESET_B tied high) sits at that step, with its gate on the
APB clock net, so the tree builder takes it as a sink of the APB tree. It
takes the APB bit while scan_clk is low and holds it through the rising edge
at which the smp flop samples, so the smp flop's hold margin is half a
scan_clk period less the skew between the trees. The latch adds no shift
cycle, and it is added at stitching, so the RTL doesn't change. The
equivalence check holds scan_en low, where the latch reaches nothing, and the
shift-mode timing and the scan shift simulation pass through it.

The floorplan and scan check traces every chain and fails on these:

* a chain longer than 15% above the mean of all eight
* a change of clock tree other than exactly one, from APB to smp, through a
  lock-up latch gated by the APB clock with its reset tied high
* a lock-up latch inside one domain
* a scan flop on no chain, or a chain that ends on a synchronizer's first
  stage

Clock structure
---------------

est_clk and smp_clk enter on the south edge and go straight into their OCC,
which is placed next to the pin. Each OCC output drives one balanced tree for
its domain. The est tree reaches the est logic, the read ports of the capture
SRAMs, the reference and symbol SRAMs, the record port registers and the four
functional clock gates, which sit at the roots of their units' subtrees. The
smp tree reaches the ingress, the correlator, the trigger, the write ports of
the capture SRAMs and the acq port registers. apb_clk passes through the clock
mux, next to its pin, to a small tree for the register file and the APB side
of the bridge.

=============================== =============== ==========================================
quantity                        limit           applies to
=============================== =============== ==========================================
insertion delay                 2.7 ns          est_clk and smp_clk, port to every sink,
                                                OCC included, slow corner
skew                            0.6 ns          within est_clk and within smp_clk
setup uncertainty               3% of period    0.256 ns est, 0.267 ns smp, 0.6 ns apb,
                                                1.2 ns scan
hold uncertainty                50 ps           every clock
port register arrival in shift  1.2 ns          every port register, from the mean arrival
=============================== =============== ==========================================

The OCC puts a clock gate and an OR gate into the path, which leaves about
2.2 ns of the insertion budget for the tree below it (an estimate from the
cells' timing models, to be replaced by the first clock tree run). The SRAM
clock pins are balanced with the registers that take their DOUT, because the
read access leaves little margin (see Sizes and margins).

The east budgets are referred to a clock that arrives with the block's own
insertion delay, so the time left inside the block is measured from the
domain's mean arrival. The acq and rec port registers are placed at their pins
and must arrive near that mean, and any deviation is taken from the time
inside the block.

In shift, all three trees carry scan_clk, and every port register must arrive
within 1.2 ns (3% of 40 ns) of the mean arrival of all port registers. The est
and smp trees reach their sinks through the scan gate of their OCC and the
APB tree through the clock mux, so the three trees are balanced in shift to
about 1 ns.

Timing modes
------------

Each mode has its own constraints, with the port budgets of the Interface
section counted from the mean clock arrival of the layout.

======== ========================== ============================================
mode     case analysis              timed
======== ========================== ============================================
func     scan_mode 0, scan_en 0     est_clk, smp_clk and apb_clk, crossings
capture  scan_mode 1, scan_en 0     est_clk and smp_clk at full rate, the APB
                                    domain on scan_clk, crossings
shift    scan_mode 1, both fast     every register on scan_clk, scan_en with
         gates held off             its budget of 0 to 20 ns
======== ========================== ============================================

scan_en changes only at the boundaries between shift and capture, and it is
timed in shift. There every scan flop, both OCC scan gates, the two OCC flops
that record its fall and the test enables of the four functional clock gates
run on scan_clk, so each change is checked for hold against the scan_clk rise
before it and for setup against the rise after it, at both corners. The fall
must also reach every scan flop before the first capture pulse. That pulse
comes at least three fast-clock cycles after the scan_clk rise at which the
OCC records the fall, so the setup check at that rise is the stricter one.
func and capture hold scan_en low, because it stays low in capture from that
rise until after the last pulse. A free scan_en in capture would put scan_clk
and the fast clock on each OCC's OR gate at once, and its 20 ns budget would
meet the one-period bound of the scan_clk to fast-clock requests, which
describes no transfer of the design.

The shift mode holds both OCCs' fast gates off at their enable pins. Their
pulse counters run on the free fast clocks, which a constant on the ports
does not reach, and they open the gates only after a recorded fall of
scan_en, in capture.

The budget of scan_en puts its window at the pin at the mean arrival of
scan_clk in shift plus 0 to 20 ns. On the 117.5 MHz layout of release 1.4
this is 1.467 to 21.622 ns after the scan_clk rise at the slow corner and
0.649 to 20.718 ns at the fast corner (``make scan-enable-timing`` in the
release run of make signoff on commit c012428, run record Release 1.4). The
tester changes scan_en between 1.5 and 20.5 ns after a rising edge of
scan_clk at the pin, which lies inside both. The 125 MHz grade has a layout
of its own and a window of its own (see The 125 MHz grade, Scan enable
window).

Floorplan
---------

The core is a rectangle of 1.3:1, wide east to west, and the standard cells
and macros fill 52% of it at the floorplan. Halos are not counted. The macro
areas come from their LEF views, and the standard-cell area is an estimate,
because synthesis has not been run yet. It assumes that about a fifth of the
32,000 cells are scan flops.

========================================= ====== ========== ==========
item                                      count  each (µm²) area (µm²)
========================================= ====== ========== ==========
RM_IHPSG13_2P_512x32 (685.49 × 219.77)    4      150,650    602,600
RM_IHPSG13_1P_256x32 (416.64 × 118.78)    2      49,488     98,977
RM_IHPSG13_1P_512x32 (416.64 × 191.34)    2      79,720     159,440
scan flops, sg13g2_sdfrbpq_1 (estimate)   6,700  63.5       425,500
other cells (estimate)                    25,300 11         278,300
total                                                       1,564,800
core at 52%                                                 3,009,000
========================================= ====== ========== ==========

With W = 1.3·H and W·H = 3,009,000 µm², the core is about 1,980 µm wide and
1,520 µm high. The first synthesis replaced this estimate, and the outline
has been fixed since the RTL freeze (see RTL freeze and outline). The
floorplan script places that outline as it stands in the flow settings and
never sizes the core from the netlist. It prints the starting utilization,
which is the cell and macro area of the synthesized netlist over the core
area. Every macro position below is computed by query from the macro sizes
and the core outline.

Every macro keeps a halo of 10 µm and uses R0 or MX only. Macros block Metal1
to Metal4, so no signal crosses a macro north to south, and Metal5 crosses
them east to west. A gap between two halos, or between a halo and the core
edge, is either closed or at least 14 µm wide, because shorter pieces of row
get no tap cells.

Capture buffers
    The four two-port SRAMs lie along the north edge, from the north-west
    corner, as two facing pairs: cb0 and cb1 side by side in R0 at the top,
    and cb2 and cb3 in MX directly below them. Their pin edges face each
    other across a channel of 80 µm, which holds the wrapper registers. The
    write bus enters the channel from its west end and the read bus leaves
    from its east end, so the smp and est trees meet there. The west pair
    stands 40 µm from the core's west edge, so that the write bus has rows
    to come in by, and the two pairs stand 60 µm apart, so that the read
    channel of each bank and the wires from the south reach the channel
    between them. With the columns' halos abutting (20 µm apart) and the
    west pair on the core's edge, the revised netlist left 44 gcell edges
    over capacity in those two places, with 40 µm on both sides 4 edges at
    the mouth of the middle gap, and with 60 µm on both sides the east pair
    came so close to the SRAM column that 18 edges beside the column were
    full (run record Revised RTL on the frozen outline). The stack takes
    1,481 µm by 532 µm with its halos.

Reference and symbol SRAMs
    The four single-port SRAMs form a column at the east edge, in the
    north-east corner: ref0 (R0) above ref1 (MX), then sym0 (R0) above sym1
    (MX). Each pair faces a channel of 60 µm that holds its DOUT registers and
    opens to the west. The column takes 427 µm by 765 µm with its halos, and
    leaves a gap of about 245 µm to the capture stack.

Logic
    The ingress and the correlator sit west of the center under the capture
    stack, next to the west pins. The energy and trigger units lie east of
    the correlator, and the acq port registers at the east edge. The est
    pipeline fills the east half under the SRAM column, with the record port
    registers at the east edge. The register file, the bridge's APB side, the
    OCCs, the clock mux and the reset synchronizers sit near the south pins.

Pins
----

====== ====== ============================================= =====
edge   layer  ports                                         count
====== ====== ============================================= =====
west   Metal3 ``ddc_tdata[31:0]`` and ``ddc_tvalid``,       33
              south of the capture stack
east   Metal3 ``acq_*`` and ``rec_*``, south of the SRAM    96
              column
south  Metal2 clocks, resets, ``apb_*`` and ``scan_*``      107
====== ====== ============================================= =====

Every pin has a fixed position, given by the pin table of the flow, so that a
rebuild does not move a pin that the chip routes to. On each edge the ports
follow the order of the section Ports of the document Interface, south to
north on the west and east edges and west to east on the south edge, and every
bus rises with its bit index. The positions are those of release 1.0 for the
most pins that this order allows, and the others moved along their edge as
little as it allows. The clocks and resets stay together near x = 1,760 µm,
and the scan pins sit at the east end of the south edge. Every pin lies on a
routing track, at least two tracks from the next one, at least 20 µm from the
die's corners and, on the west and east edges, below the keep-outs of the
SRAMs. The floorplan check holds each pin's edge, layer and position. Every
port has a buffer or a register next to its pin. The supply pins are the
TopMetal1 stripes of the power grid.

Power grid
----------

The block has one supply, VDD and VSS at 1.2 V. The macros' VDD! and
VDDARRAY! pins join VDD, and VSS! joins VSS.

Metal1 carries the rails of the standard-cell rows. TopMetal1 carries
vertical stripes, VDD and VSS alternating, one of each every 75.6 µm, 2.2 µm
wide, over the full height of the core. A via stack from Metal1 to TopMetal1 joins a
stripe to every rail of its net that it crosses. Metal1 and Metal5 both run
horizontally, so a Metal5 stripe can't reach the rails, and Metal2 to Metal4
carry no stripes, because they are signal layers. The farthest point of a
rail is 37.8 µm from a via stack of its net.

Over every SRAM, horizontal Metal5 stripes cross the macro's vertical Metal4
supply pins and are joined to them, and to the TopMetal1 stripes above
through TopVia1. Metal5 is the only signal layer over a macro, so the stripes
take at most a fifth of its tracks there. With a track pitch of 0.42 µm, a
stripe of 2.0 µm with its spacing takes six tracks, and a VDD and a VSS
stripe every 30 µm take 16.8% of the tracks, as the floorplan stage prints.

TopMetal2 belongs to the chip. Its horizontal straps feed the block where they
cross the TopMetal1 stripes of their net, and the static drop is computed with
those crossings as the only sources. The integration notes state the assumed
strap positions. The static drop must stay within 3% (36 mV) on each rail,
measured from the feed points.

Sizes and margins
-----------------

The derivations below are made at the release's est_clk period of 8.510 ns.
Those that depend on it are redone at 8.000 ns in the section The 125 MHz
grade.

Delay line
    A tap at position j reads ``d[2j]``, so the deepest tap reads
    ``d[2·N_TAPS-2]``. The energy sum of the longest sync word subtracts
    ``d[2L]`` with L = N_TAPS. The line therefore holds ``d[0]`` to
    ``d[2·N_TAPS]``, which is 2·N_TAPS+1 samples (65 at N_TAPS = 32).

Energy width
    A reduced component lies between -2,048 and 2,047, so e(t) is at most
    2·2,048² = 2^23 and fits 24 bits unsigned. A sum holds at most N_TAPS
    terms, at most 48·2^23 < 2^29, and the update adds e(t) before the
    oldest term leaves. 30 bits hold both with a bit to spare.

Correlator range
    A term ``a·dI + b·dQ`` lies between -4,096 and 4,096, and the sum of
    N_TAPS terms between -N_TAPS·4,096 and N_TAPS·4,096.

Threshold range
    For a clean sync word of length L, C = 2AL and E = 2A²L for a symbol
    amplitude A, so Pc/E = 2L. A threshold of ρ·2L with L up to 48 is below
    96, which the 8 integer bits of ``thr`` hold.

Trigger latency
    The edge that accepts sample t is edge 0. The delay line takes the sample
    at edge 1, the terms at edge 2, the adder tree at edges 3 and 4, Pc and
    thr·E at edges 5 and 6, and the compare at edge 7. Pc(t+1) is in its
    register at edge 7, so the local peak test is registered at edge 8, and
    the qualification sets the ``acq_trigger`` register at edge 9. The
    controller first samples it high at edge 10, which is the limit of 10
    cycles. After a configuration is taken, the refill of 2·N_TAPS+2
    samples covers the delay line (2·N_TAPS+1 samples) and the neighbour
    sample of the local peak test.

Verdict latency and throughput
    Times are est_clk cycles from the acceptance of a burst's first sample,
    for P = 60. One smp_clk cycle is 1.044 est_clk cycles, so the burst's
    last sample comes at 1,068 and the next burst's first sample at 1,086.

    ============ ====== ======== ========================================
    pass         cycles ends at  units busy
    ============ ====== ======== ========================================
    preamble in  125    125      sample 120 written and synchronized
    frequency    130    255      estimator
    phase        110    365      estimator, rotator
    training     348    713      rotator, equalizer (6 cycles × 58)
    apply        512    1,225    rotator, equalizer, evm, symbol store
    finish       60     1,285    evm, record
    ============ ====== ======== ========================================

    The apply pass reads symbol k+1 (sample 2k+2) at about cycle 714+k, and
    that sample is written and synchronized by about cycle 2.09k+7, so the
    read rule never stalls it. The pass ends about 157 cycles after the last
    sample, plus the depth of the rotator and equalizer pipelines, and the
    record follows the last sample by about 220 cycles plus that depth,
    against the limit of 1,080 (252 at most in the workload run).

    The rotator is the busiest unit, with 110 + 348 + 512 = 970 cycles a
    burst, against the burst period of 1,086. The next burst's phase pass
    needs it at cycle 1,086 + 255 = 1,341, which leaves 116 cycles for the
    depth of the apply pipeline, so a sustained stream of bursts never
    queues.

East budgets
    The acq ports have 8.888 - 5.78 - 0.267 = 2.84 ns inside the block in
    each direction, and the rec ports 8.510 - 3.4 - 0.256 = 4.85 ns. An acq
    output path is a clock-to-output of about 0.5 ns at the slow corner plus
    the output buffer and the wire to the pin. With a port register up to
    0.6 ns from the mean arrival, about 1.7 ns is left for the buffer and the
    wire, so the port registers must sit at their pins.

SRAM read access
    At the slow corner the read access is 6.56 ns for the two-port, 5.13 ns
    for the single-port 256x32 and 6.38 ns for the single-port 512x32, at
    the lightest load of their timing models. With the est period of
    8.510 ns, an uncertainty of 0.256 ns and a setup of about 0.3 ns, the
    two-port read leaves about 1.4 ns for the skew between the macro's clock
    pin and its DOUT register and for the wire. That is why every DOUT is
    registered at the macro, before any mux, and the clock pins are balanced
    with those registers. The macros' input hold times reach 1.4 ns at the
    slow corner and 0.64 ns at the fast one, so hold buffers are expected on
    their address and data inputs.

Symbol store
    The two stores alternate, so a store is rewritten every second burst,
    every 2,172 cycles. The apply pass writes it for 512 of those cycles, so
    a finished burst stays whole for about 1,660 cycles (14 µs). A readout of
    512 words takes at least 1,024 apb_clk cycles (20.5 µs) without any wait,
    and several times more through the bridge, so the host must freeze a
    store before reading it.

Record FIFO
    A processed burst gives one record every 1,086 cycles. Four entries let
    ``rec_tready`` stay low for about four burst periods (37 µs) before the
    pipeline stops at the finish pass.

Descriptor queue
    Two captured bursts can be outstanding, one in each bank. Every strobe
    opens a burst window, so further descriptors, which are then overruns,
    arrive at most once every 1,040 smp_clk cycles. Four entries hold the two
    bursts and two overruns behind them. When the queue is full, the
    descriptor handshake is not acknowledged, and further qualified peaks are
    lost.

Reset length
    Every reset clears the flops of its domain asynchronously, but for the
    est pipeline, which it clears at the next est_clk edge. The copies of its state in the other domains are asserted
    at their next edge. The minimum of 100 ns is five apb_clk cycles and more than eleven
    est_clk and smp_clk cycles, so every clock-gate latch and every SRAM
    select register of the domain has seen a clock edge while the reset is
    still asserted. The copies of the reset state are released two cycles of
    the receiving clock after the reset ends, so both ends of every
    handshake leave reset within about 40 ns of each other, and each end
    starts from its reset value.

The 125 MHz grade
-----------------

The 125 MHz grade runs est_clk at 8.000 ns (125 MHz) instead of the release's
8.510 ns. Its RTL is that of release 1.2, and its function is the same. Its
outline, pins, pin order and SRAM macros are those of release 1.1, which lets
you place it in the chip's floorplan where the release stands without any
change. smp_clk stays at 8.888 ns, because the DDC sets it, and apb_clk and
scan_clk keep their periods. The rest of this specification applies to the
grade as written. This section gives the figures that depend on est_clk's
period, next to those of the release.

Clocks
    ========= ============ ========== ================= ================
    clock     release (ns) grade (ns) setup uncertainty hold uncertainty
    ========= ============ ========== ================= ================
    est_clk   8.510        8.000      0.256 ns          50 ps
    smp_clk   8.888        8.888      0.267 ns          50 ps
    apb_clk   20.0         20.0       0.6 ns            50 ps
    scan_clk  40.0         40.0       1.2 ns            50 ps
    ========= ============ ========== ================= ================

    The specification's limits hold the setup uncertainty of est_clk at
    0.256 ns at every grade. At 8.000 ns this is 3.2% of the period, which is
    stricter than 3% (0.240 ns).

Port budgets and crossings
    The budgets of the ``ddc_*``, ``acq_*`` and ``rec_*`` ports are given in
    nanoseconds and keep their values. A ``rec_*`` path still has 3.4 ns
    outside the block, which leaves 8.000 - 3.4 = 4.6 ns of the period inside
    it, or 4.34 ns after the uncertainty, against 4.85 ns in the release. The
    ``acq_*`` ports keep their 2.84 ns inside the block. Every other port
    budget is half of its clock's period, and the bound on a crossing is one
    period of the faster clock of the pair. The constraints derive both from
    the period, and those on est_clk shrink with it. None falls below what the
    limits give at 8.000 ns, which is 4.000 ns for a budget of half a period.
    The table lists every constraint that follows est_clk's period. The
    budgets on smp_clk, apb_clk and scan_clk, and every budget in shift, are
    unchanged.

    ================================================ ============= ============ ==========
    constraint                                       modes         release (ns) grade (ns)
    ================================================ ============= ============ ==========
    ``rec_*`` input and output delay                 func, capture 3.4          3.4
    ``est_rst_n`` input delay, half a period         func, capture 4.255        4.000
    ``est_rst_n`` bound, one period                  func, capture 8.510        8.000
    ``scan_out[3:0]`` output delay, half a period    func, capture 4.255        4.000
    bound from smp_clk to est_clk and back           func, capture 8.510        8.000
    bound from apb_clk to est_clk and back           func          8.510        8.000
    bound from est_clk to the APB domain on scan_clk capture       8.510        8.000
    bound from scan_clk to est_clk (OCC request)     every mode    8.510        8.000
    ================================================ ============= ============ ==========

    The bound on ``est_rst_n`` adds the mean clock arrival of the layout to
    the period, as in the release. The rising edge of the reset thus has half
    a period (4.000 ns) at the registers. The est chains (``scan_out[3:0]``)
    are timed against est_clk in func and capture, and against scan_clk in
    shift. In capture the APB domain runs on scan_clk, and its requests to est
    fall under the bound from scan_clk.

Verdict latency and throughput
    One smp_clk cycle is 8.888 / 8.000 = 1.111 est_clk cycles at the grade. A
    burst still starts every 1,040 smp_clk cycles (9,243.5 ns), which is 1,155
    est_clk cycles at the grade and 1,086 in the release. Every pass takes the
    same number of cycles as in the release, because the RTL is the same, and
    the samples arrive at the same times. The passes therefore end earlier
    against the burst. The table redoes the derivation of Sizes and margins
    for P = 60, in est_clk cycles from the acceptance of the burst's first
    sample.

    ================================== ====== =============== =============
    event                              cycles release ends at grade ends at
    ================================== ====== =============== =============
    preamble in (sample 120)                  125             133
    frequency pass                     130    255             263
    phase pass                         110    365             373
    training pass                      348    713             721
    apply pass                         512    1,225           1,233
    finish pass                        60     1,285           1,293
    last sample of the burst                  1,068           1,137
    first sample of the next burst            1,086           1,155
    ================================== ====== =============== =============

    The apply pass reads symbol k+1 at about cycle 722+k, and that sample is
    written and synchronized by about cycle 2.22k+7, so the read rule still
    never stalls it. At the last symbol about 90 cycles are left, against
    about 150 in the release. The record follows the burst's last sample by
    about 1,293 - 1,137 = 156 cycles plus the pipeline depth, 61 cycles fewer
    than in the release. The limit stays at 1,080 est_clk cycles after the
    last sample, which is 1,080 × 8.000 = 8,640 ns at the grade against
    9,190.8 ns in the release.

    The rotator is busy for 970 cycles a burst, which is 84% of the burst
    period of 1,155 cycles (89% in the release). The next burst's phase pass
    needs it at cycle 1,155 + 263 = 1,418, which leaves 185 cycles for the
    depth of the apply pipeline, against 116 in the release. A sustained
    stream of bursts still never queues. The longest verdict latency measured
    at the grade, 189 cycles or 1,512 ns, is about a sixth of the burst period
    of 9,243.5 ns, so every record is ready long before the next burst's last
    sample arrives.

Capture pulses
    In capture, the est OCC passes two whole cycles of est_clk. At the grade
    the launch and capture pulses are 8.000 ns apart, and each pulse is high
    for 4.000 ns and low for 4.000 ns, for an est_clk of 50% duty cycle at the
    pin (4.255 ns in the release). The est pulses end at most
    5 × 8.000 = 40.0 ns after the scan_clk rise that records the fall of
    scan_en, before those of smp_clk at 44.4 ns, which still set the timing of
    the capture sequence in Modes, scan and OCC. The first est pulse comes at
    least 3 × 8.000 = 24.0 ns after that rise, and the setup check of scan_en
    at the rise remains the stricter one.

Scan enable window
    The grade has a layout of its own, with its own clock trees, so the window
    of scan_en at the pin moves. The budget is the one in Timing modes, the
    mean arrival of scan_clk in shift plus 0 to 20 ns. On the grade's layout
    of release 1.4 the window at the pin is 1.494 to 21.652 ns after the
    scan_clk rise at the slow corner and 0.650 to 20.718 ns at the fast
    corner (``make scan-enable-timing`` in ``make grade-checks`` of the
    release run of make signoff on commit c012428, run record Release 1.4).
    The tester's earliest change at 1.5 ns thus lies 6 ps after the window's
    start at the slow corner. The budget's hold checks keep at least 0.372 ns
    of slack at the slow corner and 0.150 ns at the fast one in the same run,
    least at the OCC recording flops. The OCC simulation
    with the routed delays of the grade's layout, which changes scan_en at
    offsets from 1.5 to 20.5 ns after the scan_clk rise at the pin, passed at
    both corners in the same run (both OCCs, two pulses in each of 96
    capture requests). The tester's latest change at 20.5 ns lies inside the
    window at both corners.

SRAM read access
    With the est period of 8.000 ns, an uncertainty of 0.256 ns and a setup of
    about 0.3 ns, each macro's read access at the slow corner leaves the time
    in the table for the skew between the macro's clock pin and its DOUT
    register and for the wire. The figures rest on the lightest load of the
    macros' timing models. The two-port read leaves about 0.9 ns instead of
    1.4 ns. The DOUT registers at the macros and the clock pins balanced with
    them matter all the more at the grade.

    ======================== =========== ============= ===========
    macro                    read access left, release left, grade
    ======================== =========== ============= ===========
    two-port 512x32          6.56 ns     1.39 ns       0.88 ns
    single-port 512x32       6.38 ns     1.57 ns       1.06 ns
    single-port 256x32       5.13 ns     2.82 ns       2.31 ns
    ======================== =========== ============= ===========

Other budgets in est_clk cycles
    ============================================= ===================== =====================
    budget                                        release               grade
    ============================================= ===================== =====================
    minimum reset length of 100 ns                11.8 est_clk cycles   12.5 est_clk cycles
    symbol store rewritten every                  2,172 cycles          2,311 cycles
    finished burst whole in its symbol store      1,660 cycles, 14.1 µs 1,799 cycles, 14.4 µs
    four records in the FIFO, ``rec_tready`` low  4,345 cycles, 37 µs   4,622 cycles, 37 µs
    host access to the reference SRAM, wait       400 cycles, 3.4 µs    400 cycles, 3.2 µs
    host read of the store being written, wait    520 cycles, 4.4 µs    520 cycles, 4.2 µs
    ============================================= ===================== =====================

    Each of them still holds. The minimum reset length is set by apb_clk and
    covers more est_clk cycles at the grade. A readout of a store (at least
    20.5 µs) still takes longer than the 14.4 µs for which a burst stays
    whole, so you must still freeze a store before you read it. The two waits
    of the host come on top of the bridge crossing.

Bench figures
    The bench of the grade's sign-off configuration at 8.000 ns runs the
    testbench with est_clk at the period of the grade's design file, and it
    passed all 18 of its items. It runs the testbench on the RTL only, and the
    OCC pulse test and the netlist simulations are not part of it. The table
    compares its figures with those of release 1.2 (run record Release 1.2).
    The long run of 100 bursts gave at most 189 cycles both in its first ten
    bursts and in its last ten.

    ========================================= ==================== ============ ============
    figure                                    limit                release 1.2  grade
    ========================================= ==================== ============ ============
    bursts in the sustained workload          at least 8           10           10
    verdicts on time and equal to the model   every burst          10           10
    verdict latency, est_clk cycles           1,080                253          189
    verdict latency, ns                       1,080 × period       2,153        1,512
    trigger latency, smp_clk cycles           10, fixed            9            9 (minimum
                                                                                and maximum)
    weak burst EVM field and verdict          entry 5's limit, 819 274, passes  274, passes
    ========================================= ==================== ============ ============

    The trigger path runs on smp_clk and is the same as in the release. The
    grade's setup and hold at 8.000 ns in every mode and corner, and the other
    figures of its layout, are recorded with its sign-off run (run record The
    125 MHz grade).

Sizing of N_TAPS
----------------

The first synthesis of the complete RTL gave 65,384 logic cells at
N_TAPS = 32 and 60,532 at 24, so N_TAPS is 24 and the planned size is
corrected to the measured figure (the run record First synthesis and
sizing). N_TAPS was planned at 32. The unit estimates add up to about 34,600 cells at
that size, above the planned 32,000. The correlator holds about 11,000 cells,
about 340 cells a tap, so the rule below is expected to move N_TAPS toward 24
to 26. After the first synthesis, N_TAPS is set, within 24 to 48, to the value
whose cell count comes nearest to 32,000. If the count at N_TAPS = 24 is still
above 32,000, the planned size is corrected to the measured figure, and no
function is cut to reach it. The longest sync word follows N_TAPS, and the
reference entry has room for 48 sync symbols.

Special cases
-------------

The following rules settle cases that normal operation does not reach.

* A configuration is not taken in the cycle in which a peak is qualified, so a
  strobe carries the entry under which it was found.
* An entry whose L is 0 or larger than N_TAPS is applied with length 0. The
  energy sums then stay at zero and no trigger fires.
* P must be 1 to 60 and the modulation code 0 to 2. Other values give
  unspecified results.
* A preamble of one symbol has no lag, so its burst is processed with Δ = 0.
  A preamble of two symbols has only the coarse sum, so Δ is its angle. From
  P = 3 the fine sum is formed, with D = 2 for P = 3 and 4.
* An est reset also ends a capture in progress. Its bank returns to ring
  writing and is not marked complete.
* After a stall, writing resumes in the released bank, or in bank 0 if both
  are released in the same cycle. An est reset ends a stall without a release,
  and writing resumes in the bank whose capture completed last.
* On an smp reset, every descriptor whose record has not yet entered the record
  FIFO is answered with an aborted record, overrun descriptors and bursts in
  their finish pass included.
* Each bank's read channel serves only the pass that owns the bank, so the
  next burst's frequency pass never waits for the current burst's apply pass.
  A bank is released two cycles after the last read
  of its sample 1,022.
* The apply reads word 63 of the entry first, then the sign words that the
  Memories section gives for its L. Pipeline reads of the reference come first, then the apply's
  reads, then host accesses.
* An APPLY that est has accepted when the smp reset begins is dropped, or
  taken once smp leaves reset (either). APPLY's applied fields then read zero,
  or the entry and threshold that smp took.
* After an est reset the first apply pass writes store 0, and a pass that
  writes no store leaves the alternation unchanged.


RTL freeze and outline
----------------------

The RTL is frozen at commit cd1a5ec, where N_TAPS became 24. Its netlist
gives, by the 52% utilization rule on a 1.3:1 rectangle, a core of 2072.64 by
1595.16 µm (3,306,192 µm²) and a die of 2091.84 by 1610.28 µm
(3,368,447 µm²). Later changes to the RTL need a reason from a report, a
review or a failing test.

The outline stays as frozen through later changes to the RTL, because the
chip plans around it once it has been handed over. Only the starting
utilization moves. The floorplan and scan check fails when that figure leaves
52% by more than half a point, or when the die area exceeds the
specification's limit of 3,368,500 µm². A netlist that leaves the band needs
a new outline, which is a change to this specification and not to the
floorplan script.

The table gives the starting utilization of each netlist, as printed by the
floorplan stage (``make floorplan``), and gains a row whenever the RTL
changes.

====================== ============ ============= ============ ====================================
RTL                    cells (µm²)  macros (µm²)  utilization  run
====================== ============ ============= ============ ====================================
frozen, cd1a5ec        857,669      861,017       51.98%       Frozen outline and lock-up latch
two-lag estimate       883,063      861,017       52.75%       Revised RTL on the frozen outline
trimmed sums, high     868,334      861,017       52.31%       Closure of the revised RTL
effort synthesis
====================== ============ ============= ============ ====================================

The two-lag frequency estimate and the second capture read channel first
added 25,394 µm² of cells (145 flops and about 1,900 gates), against an
estimate of 20,000 µm², and the netlist started at 52.75%. The frozen
outline leaves room for only about 17,000 µm² more than the frozen netlist
within the band. Two changes brought it back: the estimator's sums take the
widths that their values can reach (40 and 39 bits, 21 flops fewer), and
synthesis runs at high effort, which gave about 1% less cell area on the same
RTL. The netlist now starts at 52.31%.
