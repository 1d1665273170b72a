First synthesis and sizing
==========================

The complete RTL at commit 234c4a7 was synthesized with ``make synth`` at the
slow corner, once with ``N_TAPS`` = 32 and once with ``N_TAPS`` = 24 (a copy
of the RTL with only the package constant changed, in build/sizing/). Logic
cells are all cells less the eight SRAMs, buffers and tie cells.

========= ======== ====== ================= ======= ========= ===========
N_TAPS    cells    SRAMs  buffers and ties  logic   registers area (um2)
========= ======== ====== ================= ======= ========= ===========
32        67,668   8      2,276             65,384  7,122     1,794,316
24        62,604   8      2,064             60,532  6,463     1,717,271
========= ======== ====== ================= ======= ========= ===========

Both counts lie far above the planned 32,000 cells. The sizing rule takes
the value nearest 32,000, which is the low end of the range, so ``N_TAPS`` is
now 24, and the planned size is corrected to the measured figure of about
60,500 logic cells. No function was cut and nothing was padded.

Cause
-----

The est datapaths are most of the excess. The apply pass handles one symbol a
cycle, so the equalizer needs three complex multiplies a cycle, and the
rotator two gain multiplies and 16 CORDIC stages. Unit synthesis gave the
estimator 9,420 cells, the rotator 7,525, the equalizer 14,559 and the EVM
unit 2,371, after the multipliers were shared (three-multiply complex
products, one squarer for the preamble energy), which had cut these four
units from 40,131 cells. The plan's unit estimates (11,500 for the four) did
not allow for 16-bit complex multiplies in this library, which has no
full-adder cell. The correlator at 32 taps came to about 16,000 cells against
11,000 planned.

Earlier trial syntheses of RTL that was still being written gave 71,788 and
75,111 cells. They are not recorded as runs, because their RTL was never
committed.

Not checked
-----------

The synthesis slack (-1.45 ns on est_clk) is the tool's estimate before
repair. Placed timing is in the placement record.
