Interface
=========

This document gives what you see at every port and register of `bmt`. The
behaviour behind it is in the specification.

Ports
-----

===================== ===== ========= ===================================================
port                  dir   clock     function
===================== ===== ========= ===================================================
est_clk               in    -         est clock, 117.5 MHz (125 MHz in the 125 MHz grade)
smp_clk               in    -         sample clock, 112.5 MHz
apb_clk               in    -         APB clock, 50 MHz
scan_clk              in    -         scan clock, 25 MHz
est_rst_n             in    async     est reset, active low
smp_rst_n             in    async     smp reset, active low
apb_rst_n             in    async     APB reset, active low
ddc_tdata[31:0]       in    smp_clk   sample {Q, I}
ddc_tvalid            in    smp_clk   sample valid (no TREADY)
acq_trigger           out   smp_clk   trigger strobe, one cycle
acq_index[10:0]       out   smp_clk   {bank, start address}
acq_desc[15:0]        out   smp_clk   {overrun, entry[2:0], sequence[4:0], lost[6:0]}
acq_arm               in    smp_clk   triggers allowed while high
acq_holdoff           in    smp_clk   triggers inhibited while high
rec_tdata[63:0]       out   est_clk   verdict record
rec_tvalid            out   est_clk   record valid
rec_tready            in    est_clk   record ready
apb_psel              in    apb_clk   APB select
apb_penable           in    apb_clk   APB enable
apb_pwrite            in    apb_clk   APB write
apb_paddr[12:0]       in    apb_clk   APB byte address
apb_pwdata[31:0]      in    apb_clk   APB write data
apb_prdata[31:0]      out   apb_clk   APB read data
apb_pready            out   apb_clk   APB ready
apb_pslverr           out   apb_clk   APB error
scan_mode             in    static    test mode
scan_en               in    scan_clk  scan enable
scan_in[7:0]          in    scan_clk  chain inputs
scan_out[7:0]         out   scan_clk  chain outputs (driven by the chains in layout)
===================== ===== ========= ===================================================

Sample input
------------

A sample is accepted at every smp_clk edge at which ``ddc_tvalid`` is high.
Samples that arrive while smp is in reset, and for two smp_clk cycles after the
reset ends, are dropped.

Trigger output
--------------

``acq_trigger`` is high for exactly one smp_clk cycle at each strobe,
overrun strobes included. ``acq_index`` and ``acq_desc`` change only in the
cycle of a strobe and hold until the next one. All three are low after an smp
reset. ``acq_arm`` and ``acq_holdoff`` are registered at the port. For a peak
at sample t, the values sampled at the eighth smp_clk edge after the edge
that accepted sample t decide whether it qualifies.

Records
-------

A record is sent for every strobe, in strobe order, except the records that an
est reset discards (see Resets). ``rec_tvalid`` rises when a record is ready,
and ``rec_tdata`` holds until the cycle in which both ``rec_tvalid`` and
``rec_tready`` are high. Up to four records wait in the FIFO while
``rec_tready`` is low. When the FIFO is full, the est pipeline stops at the
finish pass, banks are not released, and later bursts become overruns.

=========== ============================================================
bits        field
=========== ============================================================
[63:62]     status: 0 processed, 1 aborted by an smp reset, 2 overrun
[61]        verdict: 1 pass (processed bursts only)
[60:58]     reference entry
[57:53]     sequence number of the strobe
[52:42]     {bank, start address} as on acq_index
[41:40]     modulation (processed bursts only)
[39:24]     EVM (processed bursts only)
[23:16]     lost count, saturating at 255
[15:0]      frequency estimate Δ (processed bursts only)
=========== ============================================================

Fields marked "processed bursts only" are zero in other records.

APB
---

The APB port follows AMBA APB with wait states and errors. Every address bit is
decoded. An access to an unmapped or unaligned address, a write to a read-only
location, and an access to an est resource while est is in reset complete with
``apb_pslverr`` high and change nothing. Registers in the APB domain answer
without wait states. Accesses to est resources cross the bridge and hold
``apb_pready`` low until est has answered. ``apb_pslverr`` is low in every
apb_clk cycle in which ``apb_pready`` is low, wait states and idle cycles
included.

=============== ====== ====== ======================================================
address         access domain contents
=============== ====== ====== ======================================================
0x0000          R      apb    ID, 0x424D5401
0x0004          RW     apb    CONTROL: [2:0] entry to apply, [8] freeze store 0,
                              [9] freeze store 1
0x0008          RW     apb    THRESHOLD: [15:0] thr, 8 fraction bits
0x000C          RW     est    APPLY: write 1 to bit 0 to apply CONTROL.entry and
                              THRESHOLD; read [0] busy, [6:4] applied entry,
                              [31:16] applied threshold
0x0010          R      est    STATUS: [0] smp in reset, [1] bank 0 owned,
                              [2] bank 1 owned, [5:3] descriptors accepted and
                              not yet answered by a record
0x0014          R      est    LOST: [15:0] sum of the lost counts of all
                              descriptors since the est reset, saturating
0x0018          R      est    RECORDS: [15:0] records taken by the TVALID and
                              TREADY handshake since the est reset, modulo 65,536
0x0020          R      est    STORE0: [4:0] sequence of the burst held,
                              [8] complete, [9] frozen
0x0024          R      est    STORE1: as STORE0
0x0800-0x0FFC   RW     est    reference window, word w of entry e at
                              0x0800 + 4·(64e + w)
0x1000-0x17FC   R      est    symbol store 0, symbol k at 0x1000 + 4k
0x1800-0x1FFC   R      est    symbol store 1, symbol k at 0x1800 + 4k
=============== ====== ====== ======================================================

Reset values are zero except the ID. Bits that no field defines read zero,
and writes to them are ignored.

Configuration
-------------

A write of 1 to APPLY takes CONTROL.entry and THRESHOLD as they are at the
write. The est side reads the entry's words 60 to 63, builds the tap signs and
sends the configuration to smp. APPLY reads busy until smp has acknowledged.
Its applied fields show the entry and threshold that smp holds. They change
when the acknowledge arrives, and read zero after an est reset and while smp
holds no configuration.
A write to APPLY while busy, or while smp is in reset, ends with PSLVERR. est
judges the reset when the write reaches it, so a write whose setup phase comes
less than three apb_clk cycles before smp_rst_n falls or rises can end either
way (either). smp takes a new configuration only while no burst window is
open, so a reconfiguration during a burst applies after its last sample.
Taking it clears the energy sums and starts the refill count.

Shared resources
----------------

Capture read pointer and write pointer
    The est side never reads a sample less than two addresses behind the
    bank's synchronized write address, unless the bank is complete. A burst's
    samples are never overwritten before the bank is released.

Reference SRAM
    The pipeline's reads have priority. A host access waits while the pipeline
    reads, at most 400 est_clk cycles plus the bridge crossing. A host write
    to an entry that a burst is using changes the results of that burst from
    the word's next pipeline read on.

Symbol store
    Each burst's apply pass writes all 512 symbols to one store. It writes the
    store that the previous burst did not write, unless that one is frozen, in
    which case it writes the same store again if that one is not frozen, or no
    store. After an est reset the choice starts as if store 1 had been written
    last, so the first apply pass writes store 0 unless it is frozen. A pass
    that writes no store leaves the alternation as it was. A freeze takes
    effect at the next apply pass. The pipeline's writes
    have priority, so a host read of the store being written waits for at most
    520 est_clk cycles plus the bridge crossing. STOREn.complete is cleared when
    a burst starts writing the store and set after its last symbol.

Trigger with no free bank
    The qualified peak is an overrun: a strobe with overrun set, if the
    descriptor handshake is free, and an overrun record. The strobe's
    ``acq_index`` and the record's index field are zero, and the strobe opens
    a burst window like any other.

Record while rec_tready is low
    The record waits in the FIFO. Records keep their order.
    ``rec_tvalid`` stays high and ``rec_tdata`` stays unchanged until the
    record is taken, and the pipeline goes on until the FIFO is full.

Reference entry in use
    Every pass of a burst uses the entry that its descriptor carries, which
    is the entry applied in the smp domain when the burst's strobe was given.
    An APPLY during a burst changes the entry of later bursts only.

Counters and status read while they change
    A read of LOST, RECORDS, STATUS or STOREn in the cycle in which est
    updates it returns the old or the new value. Either is correct.

Freeze and store selection
    An apply pass chooses its store in its first cycle, from the freeze bits
    that est holds in that cycle. STOREn[9] shows est's copy of the freeze
    bit, two or three est_clk cycles after the CONTROL write. A pass that
    begins after STOREn[9] reads 1 never writes store n. A pass that begins
    between the CONTROL write and that moment may or may not write it, so
    read STOREn[9] before you start a readout, and check STOREn[4:0] and
    STOREn[8] after it. A host read of the store that a pass is writing
    returns the word of the old or of the new burst (either).

APPLY while busy
    A write to APPLY while it is busy ends with ``apb_pslverr`` high and
    changes nothing. Busy lasts until smp has taken the configuration, which
    waits for each burst window that opens before it is taken, up to 1,024
    smp_clk cycles each, plus the crossings. A write with bit 0 low, while not
    busy, does nothing.

Two peaks for one handshake
    A qualified peak that finds the descriptor handshake busy is lost, with
    or without a free bank, and is counted in the ``lost`` field of the next
    strobe.

Resets
------

Each reset is asserted asynchronously and released after two cycles of its
own clock. While the logic behind a port is in reset, the port accepts no
transfer.

=================== =============================================================
port                during the reset and right after it
=================== =============================================================
``ddc_*``           Samples are dropped while smp is in reset and for two smp_clk
                    cycles after ``smp_rst_n`` rises.
``acq_*`` outputs   Low during an smp reset. No strobe is given from the second
                    smp_clk edge after ``est_rst_n`` falls until est has left
                    reset, because a peak qualifies only while smp's copy of
                    the est reset state is released. A strobe at the first
                    edge loses its descriptor with the reset.
``acq_arm``,        Registered, with no effect until smp has left reset.
``acq_holdoff``
``rec_*``           ``rec_tvalid`` falls at once when ``est_rst_n`` falls and
                    stays low until a record of a strobe given after the reset
                    is ready. During an smp reset, records go on (aborted
                    records among them).
APB, apb domain     While ``apb_rst_n`` is low no access completes. An access
                    whose setup phase is in the first cycle after the reset ends
                    completes normally, with wait states until the APB domain
                    has left reset.
APB, est resources  An access whose setup phase comes while est is in reset,
                    or within two apb_clk cycles after ``est_rst_n`` rises,
                    ends with ``apb_pslverr`` high, because the APB side learns
                    of the release through a two-flop synchronizer. A later
                    access completes normally. An access whose setup phase
                    came while the APB domain was in reset is decided at the
                    first apb_clk edge after that domain has left reset, as
                    if its setup phase came in that cycle. An access already
                    in flight when the reset begins is given in the table
                    below.
=================== =============================================================

The table below gives the outcome of each reset alone in the middle of each
transfer between two domains. Where it says "either", both outcomes are
correct, and a testbench must accept both.

=================== ======================= ======================= =======================
transfer            est reset               smp reset               apb reset
=================== ======================= ======================= =======================
burst descriptor,   The descriptor in       The descriptor is       No effect.
smp to est          flight is lost, with    delivered, and est
                    every record not yet    answers it with an
                    sent. The next strobe's aborted record. Every
                    sequence number goes on accepted, unfinished
                    from the last one.      burst is also answered
                                            with an aborted record,
                                            in order.
configuration,      smp keeps the           smp loses its           No effect.
est to smp          configuration it held   configuration. An
                    when the reset began,   APPLY that est has
                    either the old or the   accepted when the reset
                    new one. APPLY reads    begins is dropped, or
                    zero afterwards.        taken once smp leaves
                                            reset (either). APPLY's
                                            applied fields then
                                            read zero, or the entry
                                            and threshold that smp
                                            took. No trigger fires
                                            until smp holds a
                                            configuration again.
bank release,       smp frees both banks    Both banks are free     No effect.
est to smp          until the reset ends.   after the reset.
write address and   The est copies clear    Both ends clear. The    No effect.
complete flags,     and follow the smp      write addresses start
smp to est          values again after the  from zero.
                    reset.
APB access,         An access in flight     Only APPLY is affected  The access ends with
apb to est          ends within two apb_clk (PSLVERR while smp is   the reset. A write in
                    cycles, with            in reset).              flight took effect or
                    ``apb_pslverr`` high                            not (either), and a
                    or, if est answered it                          read returns nothing.
                    before the reset,
                    normally (either). A
                    write in flight took
                    effect or not
                    (either). An access
                    whose ``apb_pready`` is
                    already high when the
                    reset begins completes
                    normally.
freeze bits,        est's copies clear and  No effect.              CONTROL clears, so both
apb to est          follow CONTROL again                            stores are unfrozen from
                    after the reset.                                the next apply pass.
=================== ======================= ======================= =======================

When several resets overlap, each has its own effect, and every transfer
between two domains starts from its reset state once the later of the two
resets ends. No reset clears the SRAMs, so the reference entries survive every
reset and need not be loaded again. The minimum length of each reset is given
in the specification.
