# Netlist simulation checks

CHECK_DIR ?= build/checks
NETLIST_SIM ?= $(CURDIR)/tools/netlist_sim.sh
NETLIST_SIM_TIMED ?= $(CURDIR)/tools/netlist_sim_timed.sh
# The checks' scripts; the ECO's checks take those of the patched copy, whose bench and
# cases they need, and the latency check then links the cases where that bench reads them.
TESTS_DIR ?= tests
LATENCY_FLAGS ?=
PYTHON ?= python3
export NETLIST_SIM NETLIST_SIM_TIMED

OCC_NETLIST ?= $(FLOW_DIR)/1_synth.v
SCAN_NETLIST ?= $(FLOW_DIR)/3_2_scan.v
XCHECK_NETLIST ?= $(FLOW_DIR)/1_synth.v
SPLIT_NETLIST ?= $(FLOW_DIR)/1_synth.v
LATENCY_NETLIST ?= $(FLOW_DIR)/5_final.v

.PHONY: netlist-checks occ-check occ-check-bad occ-timed occ-timed-bad scan-check scan-check-bad xcheck xcheck-bad \
    latency-check latency-check-bad period-check-bad split-check split-check-bad split-check-bad14 reset-bench-bad reset-bench-bad14

netlist-checks: occ-check scan-check xcheck latency-check

# Run a check on a netlist with known faults; it must fail and name each of them
# Arguments: script, netlist, edit file, work folder, expected lines
define expect_failure
	rm -rf $(4) && mkdir -p $(4)
	if $(PYTHON) $(1) --netlist $(2) --edits $(3) --work $(4) > $(4)/check.log 2>&1; then \
	    cat $(4)/check.log; echo "FAIL $@: the check passed a netlist with known faults"; exit 1; fi
	grep "^FAIL" $(4)/check.log | head -20
	while read -r expected; do \
	    grep -qF -- "$$expected" $(4)/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < $(5)
	@echo "PASS $@: the check failed on every known fault"
endef

# Both OCCs in the synthesized netlist
occ-check: $(OCC_NETLIST)
	$(PYTHON) $(TESTS_DIR)/occ/occ_check.py --netlist $(OCC_NETLIST) --work $(CHECK_DIR)/occ --est-period $(EST_CLK_PERIOD)

occ-check-bad: $(OCC_NETLIST)
	$(call expect_failure,$(TESTS_DIR)/occ/occ_check.py --est-period $(EST_CLK_PERIOD),$(OCC_NETLIST),tests/cases/occ_wrong_count.edit,$(CHECK_DIR)/occ_bad,tests/cases/occ_wrong_count.expected)

# Both OCCs in the final netlist with the routed delays of each corner
OCC_TIMED_NETLIST ?= $(FLOW_DIR)/5_final.v
OCC_CORNERS := slow fast

occ-timed: $(foreach corner,$(OCC_CORNERS),occ-timed-$(corner))

occ-timed-%: $(OCC_TIMED_NETLIST) $(FLOW_DIR)/sdf/bmt_%.sdf
	$(PYTHON) $(TESTS_DIR)/occ/occ_check.py --netlist $(OCC_TIMED_NETLIST) --sdf $(FLOW_DIR)/sdf/bmt_$*.sdf \
	    --work $(CHECK_DIR)/occ_timed_$* --est-period $(EST_CLK_PERIOD)

# The timed check must fail on the netlist with the wrong pulse count, at the slow corner
occ-timed-bad: $(OCC_TIMED_NETLIST) $(FLOW_DIR)/sdf/bmt_slow.sdf
	$(call expect_failure,$(TESTS_DIR)/occ/occ_check.py --sdf $(FLOW_DIR)/sdf/bmt_slow.sdf --est-period $(EST_CLK_PERIOD),$(OCC_TIMED_NETLIST),tests/cases/occ_wrong_count.edit,$(CHECK_DIR)/occ_timed_bad,tests/cases/occ_wrong_count.expected)

# Run the OCC bench at another est_clk period than the one asked for; the check must fail on it
PERIOD_BAD_BENCH := 9.000

period-check-bad: $(OCC_NETLIST)
	rm -rf $(CHECK_DIR)/period_bad && mkdir -p $(CHECK_DIR)/period_bad
	if $(PYTHON) $(TESTS_DIR)/occ/occ_check.py --netlist $(OCC_NETLIST) --work $(CHECK_DIR)/period_bad \
	    --est-period $(EST_CLK_PERIOD) --bench-period $(PERIOD_BAD_BENCH) > $(CHECK_DIR)/period_bad/check.log 2>&1; then \
	    cat $(CHECK_DIR)/period_bad/check.log; echo "FAIL $@: the check passed a bench at another period"; exit 1; fi
	grep "^FAIL\|est_clk period" $(CHECK_DIR)/period_bad/check.log
	while read -r expected; do \
	    grep -qF -- "$$expected" $(CHECK_DIR)/period_bad/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < tests/cases/period_mismatch.expected
	@echo "PASS $@: the check failed on the bench's period"

# Every scan chain of the stitched netlist
$(FLOW_DIR)/3_2_scan.v: $(FLOW_DIR)/3_2_scan.odb ;

scan-check: $(SCAN_NETLIST)
	$(PYTHON) $(TESTS_DIR)/scan/scan_check.py --netlist $(SCAN_NETLIST) --work $(CHECK_DIR)/scan --est-period $(EST_CLK_PERIOD)

scan-check-bad: $(SCAN_NETLIST)
	$(call expect_failure,$(TESTS_DIR)/scan/scan_check.py --est-period $(EST_CLK_PERIOD),$(SCAN_NETLIST),tests/cases/scan_broken_chain.edit,$(CHECK_DIR)/scan_bad,tests/cases/scan_broken_chain.expected)

# Control outputs after reset, from X
xcheck: $(XCHECK_NETLIST)
	$(PYTHON) $(TESTS_DIR)/xcheck/xcheck.py --netlist $(XCHECK_NETLIST) --work $(CHECK_DIR)/xcheck --est-period $(EST_CLK_PERIOD)

xcheck-bad: $(XCHECK_NETLIST)
	$(call expect_failure,$(TESTS_DIR)/xcheck/xcheck.py --est-period $(EST_CLK_PERIOD),$(XCHECK_NETLIST),tests/cases/xcheck_unreset_flop.edit,$(CHECK_DIR)/xcheck_bad,tests/cases/xcheck_unreset_flop.expected)

# Trigger and verdict latencies of the workload run on the final netlist
latency-check:
	$(PYTHON) $(TESTS_DIR)/latency/latency_check.py --netlist $(LATENCY_NETLIST) --work $(CHECK_DIR)/latency \
	    --est-period $(EST_CLK_PERIOD) $(LATENCY_FLAGS)

# Run it against goals tightened below the design's figures; it must fail on each
latency-check-bad:
	rm -rf $(CHECK_DIR)/latency_bad && mkdir -p $(CHECK_DIR)/latency_bad
	if $(PYTHON) $(TESTS_DIR)/latency/latency_check.py --netlist $(LATENCY_NETLIST) --work $(CHECK_DIR)/latency_bad \
	    --est-period $(EST_CLK_PERIOD) $(LATENCY_FLAGS) --tighten tests/cases/latency_tight.toml > $(CHECK_DIR)/latency_bad/check.log 2>&1; then \
	    cat $(CHECK_DIR)/latency_bad/check.log; echo "FAIL $@: the check passed goals below the measured figures"; exit 1; fi
	grep "^FAIL" $(CHECK_DIR)/latency_bad/check.log
	while read -r expected; do \
	    grep -qF -- "$$expected" $(CHECK_DIR)/latency_bad/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < tests/cases/latency_tight.expected
	@echo "PASS $@: the check failed on every tightened goal"

# The bench's reset runs on the synthesized netlist, with every flop and SRAM pin that reads
# another domain's asynchronous state given either side of each change, for several
# patterns of sides, and the plain netlist's run against the pattern with none late.
# The reference SRAM pins also take either side of each change of their own est reset.
# The reference write runs once more with the est reset alone, because only there does
# the frequency pass hold the host write at the reset.
SPLIT_TESTS ?= reset_est_access reset_reference_write reset_reference_write:reset_kind=est reset_est reset_smp reset_apb
SPLIT_PATTERNS ?= all:0 all:1 seed:1 seed:2 seed:3 seed:4 pipeline-first
split-check: $(SPLIT_NETLIST)
	$(PYTHON) $(TESTS_DIR)/split/split_run.py --netlist $(SPLIT_NETLIST) --src $(TESTS_DIR)/.. \
	    --work $(CHECK_DIR)/split --liberty $(SLOW_LIBS) --tests $(SPLIT_TESTS) --patterns $(SPLIT_PATTERNS) --check-plain

# The same runs of the two split scenarios must fail on release 1.2's source, whose
# reset states reach flops and SRAM pins with no register of their clock between
SPLIT_BAD_DIR = $(CHECK_DIR)/split_bad
split-check-bad: release12-synth
	rm -rf $(SPLIT_BAD_DIR) && mkdir -p $(SPLIT_BAD_DIR)
	if $(PYTHON) $(TESTS_DIR)/split/split_run.py --netlist $(RELEASE12_FLOW)/1_synth.v --src $(RELEASE12_SRC) \
	    --bench $(ECO_SRC)/tb/bmt_tb.sv --work $(SPLIT_BAD_DIR)/work --liberty $(SLOW_LIBS) \
	    --tests reset_est_access reset_reference_write --patterns $(SPLIT_PATTERNS) > $(SPLIT_BAD_DIR)/check.log 2>&1; then \
	    cat $(SPLIT_BAD_DIR)/check.log; echo "FAIL $@: the split runs passed release 1.2's netlist"; exit 1; fi
	grep "^FAIL" $(SPLIT_BAD_DIR)/check.log
	while read -r expected; do \
	    grep -qF -- "$$expected" $(SPLIT_BAD_DIR)/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < tests/cases/split_release12.expected
	@echo "PASS $@: the split runs failed on release 1.2's netlist"

# The reference write under the est reset must fail on release 1.4's source, whose est
# reset clears the flops ahead of the reference SRAM pins between two edges
SPLIT_BAD14_DIR = $(CHECK_DIR)/split_bad14
split-check-bad14: release14-synth
	rm -rf $(SPLIT_BAD14_DIR) && mkdir -p $(SPLIT_BAD14_DIR)
	if $(PYTHON) $(TESTS_DIR)/split/split_run.py --netlist $(RELEASE14_FLOW)/1_synth.v --src $(RELEASE14_SRC) \
	    --bench $(ECO_SRC)/tb/bmt_tb.sv --work $(SPLIT_BAD14_DIR)/work --liberty $(SLOW_LIBS) \
	    --tests reset_reference_write:reset_kind=est --patterns $(SPLIT_PATTERNS) > $(SPLIT_BAD14_DIR)/check.log 2>&1; then \
	    cat $(SPLIT_BAD14_DIR)/check.log; echo "FAIL $@: the split runs passed release 1.4's netlist"; exit 1; fi
	grep "^FAIL" $(SPLIT_BAD14_DIR)/check.log
	while read -r expected; do \
	    grep -qF -- "$$expected" $(SPLIT_BAD14_DIR)/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < tests/cases/split_release14.expected
	@echo "PASS $@: the split runs failed on release 1.4's netlist"

# The bench's tests of the smp reset's descriptor and APPLY faults must fail on the RTL
# of release 1.2's source, for which they were written
RESET_BAD_DIR = $(CHECK_DIR)/reset_bench_bad
reset-bench-bad: release12-source
	rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	if $(PYTHON) tests/resets/reset_bench.py --src $(RELEASE12_SRC) --bench $(ECO_SRC)/tb/bmt_tb.sv --work $(RESET_BAD_DIR)/work \
	    --tests reset_smp_waiting reset_smp_overrun reset_smp_apply > $(RESET_BAD_DIR)/check.log 2>&1; then \
	    cat $(RESET_BAD_DIR)/check.log; echo "FAIL $@: the reset tests passed release 1.2's RTL"; exit 1; fi
	grep "^FAIL" $(RESET_BAD_DIR)/check.log
	while read -r expected; do \
	    grep -qF -- "$$expected" $(RESET_BAD_DIR)/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < tests/cases/reset_release12.expected
	@echo "PASS $@: the reset tests failed on release 1.2's RTL"

# The bench's test of an smp reset across an apply must fail on the RTL of release
# 1.4's source, whose APPLY shows a configuration that smp never took
RESET_BAD14_DIR = $(CHECK_DIR)/reset_bench_bad14
reset-bench-bad14: release14-source
	rm -rf $(RESET_BAD14_DIR) && mkdir -p $(RESET_BAD14_DIR)
	if $(PYTHON) tests/resets/reset_bench.py --src $(RELEASE14_SRC) --bench $(ECO_SRC)/tb/bmt_tb.sv --work $(RESET_BAD14_DIR)/work \
	    --tests reset_smp_apply_drop > $(RESET_BAD14_DIR)/check.log 2>&1; then \
	    cat $(RESET_BAD14_DIR)/check.log; echo "FAIL $@: the reset test passed release 1.4's RTL"; exit 1; fi
	grep "^FAIL" $(RESET_BAD14_DIR)/check.log
	while read -r expected; do \
	    grep -qF -- "$$expected" $(RESET_BAD14_DIR)/check.log || { echo "FAIL $@: missed '$$expected'"; exit 1; }; \
	done < tests/cases/reset_release14.expected
	@echo "PASS $@: the reset test failed on release 1.4's RTL"
