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

=================== ====== ==============================================================
unit                clock  function
=================== ====== ==============================================================
bmt_ingress         smp    registers ``ddc_*``, drops samples while smp is in reset
bmt_correlator      smp    delay line, sign-weighted taps, pipelined adder tree
bmt_energy          smp    two interleaved sliding energy sums
bmt_trigger         smp    correlation power, threshold, local peak, arm, holdoff, banks,
                           burst descriptors, east port registers
bmt_capture         both   four two-port SRAMs, write control (smp), read port (est),
                           write address and complete flag crossings
bmt_scheduler       est    descriptor queue, pass sequencing, read rule, bank release
bmt_estimator       est    frequency pass, phase pass, gain
bmt_rotator         est    phase accumulator and pipelined CORDIC rotation
bmt_equalizer       est    three complex taps, LMS training, apply pass
bmt_evm             est    slicer, error power, division, square root, verdict
bmt_record          est    four-entry record FIFO and ``rec_*`` port
bmt_reference       est    reference SRAMs, host and pipeline access, configuration apply
bmt_symbol_store    est    symbol SRAMs, freeze, host readout
bmt_apb_regs        apb    APB decoder and the APB-side register file
bmt_apb_bridge      both   four-phase APB to est handshake
bmt_occ             each   on-chip clock controller of est_clk and smp_clk
bmt_clock_mux       apb    apb_clk or scan_clk
bmt_clock_gate      est    latch-based clock gate with test enable
bmt_sync            each   two-flop synchronizer
bmt_reset_sync      each   reset synchronizer with scan bypass
=================== ====== ==============================================================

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
    Each component needs 13 + ceil(log2(N_TAPS)) bits.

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
    A peak at t qualifies when every condition holds: the configuration is
    applied and at least 2·N_TAPS+2 samples have been accepted since it was
    applied (refill), ``acq_arm`` is high and ``acq_holdoff`` low (the values
    registered at the east port in the cycle of the test), no burst window is
    open, and the est domain is out of reset. A burst window opens at a
    strobe and closes once the burst's sample 1,023 has been accepted.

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
    For k = 0 to P-1: ``zI = sat((yI·pI + yQ·pQ) >>> 15, 18)``,
    ``zQ = sat((yQ·pI - yI·pQ) >>> 15, 18)``. Then
    ``A = sum over k = 1..P-1 of z_k·conj(z_(k-1))``, with
    ``AI += zI_k·zI_(k-1) + zQ_k·zQ_(k-1)`` and
    ``AQ += zQ_k·zI_(k-1) - zI_k·zQ_(k-1)`` in 44-bit accumulators.
    The per-symbol frequency Δ is the angle of A by the vectoring CORDIC
    (below).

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
    the magnitude x (gain 1.6468), with 24-bit internal values.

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
takes about 80 cycles, the phase pass about 110, training 6 cycles a symbol
(about 350), and the apply pass can't pass the write address, so it ends a few
cycles after the burst's last sample. The finish pass takes about 60 cycles, so
a record follows its burst's last sample by about 100 est_clk cycles, against
the limit of 1,080.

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

Clocks, resets and crossings
----------------------------

est_clk (8.510 ns), smp_clk (8.888 ns) and apb_clk (20 ns) are asynchronous to
each other; scan_clk (40 ns) drives the chains in shift. est_clk and smp_clk
each pass through an on-chip clock controller (OCC), and the APB domain through
a clock mux.

Each domain has an asynchronous, active-low reset, asserted at once and
released through a two-flop synchronizer of its own clock (bypassed in
scan_mode). Every domain keeps a synchronized copy of the other domains'
reset state, asserted at once and released two of its own cycles after the
other reset ends. Each reset must be held low for at least 100 ns, which is
longer than five cycles of apb_clk, the slowest functional clock. Every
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
which then answers it with an aborted record.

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
each         reset state                              reset-state synchronizer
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
must hold scan_en low for at least three scan_clk periods. The OCC's control
flops run on the ungated clocks and are on no chain.

Eight chains of mux-D scan flops, one domain each, are stitched by location
after placement. The synchronizers' first stages and the OCC's flops stay off
the chains, and no chain ends on a synchronizer's first stage.

Functional clock gates stop the estimator, rotator, equalizer and EVM units
between bursts.
