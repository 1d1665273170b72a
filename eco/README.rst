Patches of the delivered function
=================================

The delivered function is release 1.1's frozen RTL with the patches in this
folder. Release 1.1's RTL, model, cases and testbench stay as they are, so
``make`` still rebuilds release 1.1's layout, whose pins and outline the other
layouts keep. ``make eco-source`` applies the patches in name order to a copy
of ``rtl/``, ``model/``, ``tests/`` and ``tb/`` in ``build/eco/src``. A patch
that does not apply exactly (no fuzz) stops the target with a FAIL line.

================================ ==========================================================
patch                            change
================================ ==========================================================
01_derotation_rounding.patch     ``bmt_estimator`` adds bit 14 of each product sum to bits
                                 32 to 15, for the symbol and for the second read of
                                 symbol k-D
02_model_rounding.patch          the model rounds by default, and the generator fails when
                                 the weak burst of frequency_offset fails its verdict
03_bench_cases.patch             the copy's testbench reads the copy's cases, and prints the
                                 EVM field and verdict of the weak burst of frequency_offset
                                 from the block's record
04_case_results.patch            records of every case, written by ``make eco-cases``
05_case_symbols.patch            symbol stores of every case, written by ``make eco-cases``
06_reset_crossings.patch         each domain's copy of another domain's reset state is a
                                 register of its own clock (``bmt_state_sync``); the held
                                 APB access, the est answer and the configuration have no
                                 reset; APPLY's applied fields show what smp holds; a
                                 descriptor that waits for room through an smp reset is
                                 answered with an aborted record
07_reset_tests.patch             the copy's testbench tests of the four reset faults that
                                 patch 06 mends
08_apply_reference_resets.patch  the est pipeline, whose logic reaches the reference SRAM
                                 pins, takes the est reset from a register of est_clk (a
                                 ``bmt_state_sync``), and an apply whose request falls due
                                 while smp is in reset is dropped
09_apply_reference_tests.patch   the copy's testbench test of an smp reset across an apply
                                 (``reset_smp_apply_drop``)
================================ ==========================================================

Checks
------

======================================================================= ===============================================
command                                                                 result
======================================================================= ===============================================
``make eco-source``                                                     the patched copy in ``build/eco/src``
``make eco-model-check``                                                the copy's model self-check, and its failure on
                                                                        the copy's bad case
``make eco-cases``                                                      regenerates the cases with the copy's model and
                                                                        rewrites patches 04 and 05
``signoff run signoff/bmt_117.toml --only bench --out DIR``             the testbench on the copy's RTL and cases
``make layout117``                                                      the copy laid out at 117.5 MHz in
                                                                        ``build/layout117/flow``
``make grade``                                                          the copy laid out as the 125 MHz grade in
                                                                        ``build/grade/flow``
``make signoff``                                                        both layouts, each through the sign-off command
                                                                        and the project's checks
======================================================================= ===============================================

You must run ``make eco-source`` before the sign-off command, because
``eco/design.json``, ``grade/design.json`` and the sign-off configurations name
the files of the copy. The copy is synchronized by content, so a file whose
content stays keeps its date, and a layout's stages are redone only when their
inputs change. After a change of patch 01 to 03, run ``make eco-cases`` and
commit the two case patches that it rewrites. The copy's testbench reads its
cases from ``build/eco/src/tests/cases`` and must be run from the project's
root, as the sign-off command does.

Release 1.2 carried patches 01 to 05 as a functional ECO on release 1.1's
routed database (``make eco``, flow/eco_functional.tcl, flow/eco_cones.py,
tools/eco_prove.sh and signoff/bmt_eco.toml). That script joins new logic only
to registers that both netlists hold, and patch 06 adds registers, so the
delivered function is laid out afresh instead. The ECO's files stay in the
tree, outside the build and CI, and run at commit 118c2c3.

The figures behind patches 01 to 05 are in the run record Rounding of z_k for
weak bursts, those of patch 06 in the run record Release 1.4, and those of
patch 08 in the run record Release 1.5.
