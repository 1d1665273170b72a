Interface
=========

This document gives what you see at every port and register of `bmt`. The
behaviour behind it is in the specification.

Ports
-----

===================== ===== ========= ===================================================
port                  dir   clock     function
===================== ===== ========= ===================================================
est_clk               in    -         est clock, 117.5 MHz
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

``acq_trigger`` is high for exactly one smp_clk cycle a burst. ``acq_index``
and ``acq_desc`` change only in the cycle of a strobe and hold until the next
one. All three are low after an smp reset. ``acq_arm`` and ``acq_holdoff`` are
registered at the port and apply to the peak tested in the following cycle.

Records
-------

A record is sent for every strobe, in strobe order. ``rec_tvalid`` rises when a
record is ready, and ``rec_tdata`` holds until the cycle in which both
``rec_tvalid`` and ``rec_tready`` are high. Up to four records wait in the
FIFO while ``rec_tready`` is low. When the FIFO is full, the est pipeline stops
at the finish pass, banks are not released, and later bursts become overruns.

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
``apb_pready`` low until est has answered.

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
                              [2] bank 1 owned, [5:3] queued descriptors
0x0014          R      est    LOST: [15:0] sum of the lost counts of all
                              descriptors since the est reset, saturating
0x0018          R      est    RECORDS: [15:0] records sent since the est reset
0x0020          R      est    STORE0: [4:0] sequence of the burst held,
                              [8] complete, [9] frozen
0x0024          R      est    STORE1: as STORE0
0x0800-0x0FFC   RW     est    reference window, word w of entry e at
                              0x0800 + 4·(64e + w)
0x1000-0x17FC   R      est    symbol store 0, symbol k at 0x1000 + 4k
0x1800-0x1FFC   R      est    symbol store 1, symbol k at 0x1800 + 4k
=============== ====== ====== ======================================================

Reset values are zero except the ID.

Configuration
-------------

A write of 1 to APPLY takes CONTROL.entry and THRESHOLD as they are at the
write. The est side reads the entry's words 60 to 63, builds the tap signs and
sends the configuration to smp. APPLY reads busy until smp has acknowledged.
A write to APPLY while busy, or while smp is in reset, ends with PSLVERR. smp
takes a new configuration only while no burst window is open, so a
reconfiguration during a burst applies after its last sample. Taking it clears
the energy sums and starts the refill count.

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
    store. A freeze takes effect at the next apply pass. The pipeline's writes
    have priority, so a host read of the store being written waits for at most
    520 est_clk cycles plus the bridge crossing. STOREn.complete is cleared when
    a burst starts writing the store and set after its last symbol.

Trigger with no free bank
    The qualified peak is an overrun: a strobe with overrun set, if the
    descriptor handshake is free, and an overrun record.

Record while rec_tready is low
    The record waits in the FIFO. Records keep their order.
