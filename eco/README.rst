ECO of release 1.2
==================

Release 1.2 rounds the derotated z_k of the frequency pass to nearest, with
halves up, where release 1.1 floors it (specification, Frequency pass). It is
a functional ECO on the signed-off layout, so the RTL, model, cases and
testbench of release 1.1 stay as they are and ``make`` still rebuilds that
layout. Every source change of the ECO is a patch in this folder, and
``make eco-source`` applies the patches in name order to a copy of ``rtl/``,
``model/``, ``tests/`` and ``tb/`` in ``build/eco/src``. A patch that does not
apply exactly (no fuzz) stops the target with a FAIL line.

============================ ==========================================================
patch                        change
============================ ==========================================================
01_derotation_rounding.patch ``bmt_estimator`` adds bit 14 of each product sum to bits
                             32 to 15, for the symbol and for the second read of
                             symbol k-D
02_model_rounding.patch      the model rounds by default, and the generator fails when
                             the weak burst of frequency_offset fails its verdict
03_bench_cases.patch         the copy's testbench reads the copy's cases, and prints the
                             EVM field and verdict of the weak burst of frequency_offset
                             from the block's record (goals of signoff/bmt_eco.toml)
04_case_results.patch        records of every case, written by ``make eco-cases``
05_case_symbols.patch        symbol stores of every case, written by ``make eco-cases``
============================ ==========================================================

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
``signoff run signoff/bmt_eco.toml --only bench``                       the testbench on the copy's RTL and cases, where
``-D frozen_except=eco/no_layout.toml --out DIR``                       no ECO layout is built (one command)
``make eco``                                                            the ECO layout in ``build/eco/flow``, from the
                                                                        final database in ``build/flow``, which it checks
                                                                        to be unchanged
``make eco-checks``                                                     the project's checks (clock trees, floorplan and
                                                                        scan, OCC with and without routed delays, scan
                                                                        shift, X, latency, scan_en timing, views and
                                                                        their read-back) on the ECO layout, with the
                                                                        copy's scripts, bench and cases
``make signoff``                                                        the frozen design, the ECO and the 125 MHz grade,
                                                                        each through the sign-off command and the
                                                                        project's checks
======================================================================= ===============================================

You must run ``make eco-source`` before the sign-off command, because
``eco/design.json`` and ``signoff/bmt_eco.toml`` name the files of the copy.
The copy is synchronized by content, so a file whose content stays keeps its
date, and the ECO's stages are redone only when their inputs change.
After a change of patch 01 to 03, run ``make eco-cases`` and commit the two
case patches that it rewrites. The copy's testbench reads its cases from
``build/eco/src/tests/cases`` and must be run from the project's root, as the
sign-off command does.

The 125 MHz grade (``make grade``, signoff/bmt_125.toml and
grade/design.json) lays out the same copy afresh with est_clk at 8.000 ns,
so it reads the copy too (run record The 125 MHz grade).

The figures behind the change and the bench results on the copy are in the
run record Rounding of z_k for weak bursts.
