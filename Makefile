# Implementation of bmt

FLOW_DIR ?= build/flow
THREADS ?= 4
export FLOW_DIR THREADS

RTL := rtl/bmt_pkg.sv $(filter-out rtl/bmt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(RTL)
export RTL_FILES

SDC := $(wildcard constraints/*.sdc)
MODES := func shift capture
SETTINGS := flow/settings.tcl
SLOW_LIBS := $(shell echo 'source $(SETTINGS); puts $$slow_libs' | tclsh)
SCAN_OUTPUTS := scan_out

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk
include tests/checks.mk

.PHONY: all synth floorplan place stitch detail picture timing ci-flow early-def \
        eqcheck check-constraints check-floorplan check-floorplan-bad clean-flow

all: detail picture timing

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates,
# so a fresh checkout or a touched file alone rebuilds nothing.
STAMP_DIR = $(FLOW_DIR)/stamps
STAMP_synth = $(RTL) $(SDC) $(SETTINGS) $(SYNTH_SCRIPT)
STAMP_floorplan = $(FLOW_DIR)/1_synth.v $(SETTINGS) $(LAYOUT_HOOKS) flow/load.tcl flow/floorplan.tcl \
                  flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl
STAMP_place = $(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl
STAMP_stitch = $(FLOW_DIR)/3_1_place.odb flow/scan_stitch.tcl
STAMP_detail = $(FLOW_DIR)/3_2_scan.odb flow/detail_place.tcl

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/floorplan.sha: $(FLOW_DIR)/1_synth.v
$(STAMP_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb
$(STAMP_DIR)/stitch.sha: $(FLOW_DIR)/3_1_place.odb
$(STAMP_DIR)/detail.sha: $(FLOW_DIR)/3_2_scan.odb
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(SYNTH_RUN) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/1_synth.log; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(FLOW_DIR)/reports/1_synth_results.txt

# Floorplan, macros, pins, scan flops and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/2_floorplan.log; exit 1)

# Global placement
place: $(FLOW_DIR)/3_1_place.odb
$(FLOW_DIR)/3_1_place.odb: $(STAMP_DIR)/place.sha
	$(PNR_RUN) flow/global_place.tcl > $(FLOW_DIR)/logs/3_1_place.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/3_1_place.log; exit 1)

# Scan chains stitched by location
stitch: $(FLOW_DIR)/3_2_scan.odb
$(FLOW_DIR)/3_2_scan.odb: $(STAMP_DIR)/stitch.sha
	$(PNR_RUN) flow/scan_stitch.tcl > $(FLOW_DIR)/logs/3_2_scan.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/3_2_scan.log; exit 1)

# Detailed placement with timing repair
detail: $(FLOW_DIR)/3_3_detail.odb
$(FLOW_DIR)/3_3_detail.odb: $(STAMP_DIR)/detail.sha
	$(PNR_RUN) flow/detail_place.tcl > $(FLOW_DIR)/logs/3_3_detail.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/3_3_detail.log; exit 1)

# Layout picture, drawn from the DEF
picture: $(FLOW_DIR)/bmt_placed.png
$(FLOW_DIR)/bmt_placed.png: $(FLOW_DIR)/3_3_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_3_detail.def PICTURE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/picture.log; exit 1)

# Setup timing of the placed design in every mode
timing: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/3_3_timing_$(mode).txt)
$(FLOW_DIR)/reports/3_3_timing_%.txt: $(FLOW_DIR)/3_3_detail.odb flow/timing.tcl $(SDC)
	TIMING_DB=$(FLOW_DIR)/3_3_detail.odb TIMING_MODE=$* TIMING_REPORT=$@ \
	    $(PNR_RUN) flow/timing.tcl > $(FLOW_DIR)/logs/timing_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/timing_$*.log; exit 1)
	grep -h "^wns\|^tns" $@

# Constraints of every mode on the stitched placement
check-constraints: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/constraints_$(mode).txt)
$(FLOW_DIR)/reports/constraints_%.txt: $(FLOW_DIR)/3_2_scan.odb flow/check_constraints.tcl $(SDC)
	CHECK_DB=$(FLOW_DIR)/3_2_scan.odb CHECK_MODE=$* CHECK_REPORT=$@ \
	    $(PNR_RUN) flow/check_constraints.tcl > $(FLOW_DIR)/logs/constraints_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/constraints_$*.log; exit 1)

# Floorplan and scan targets
CHECK_DB ?= $(FLOW_DIR)/3_2_scan.odb
check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(FLOW_DIR)/2_1_floorplan.def CHECK_DB=$(CHECK_DB) \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on a floorplan with known faults, and name each of them
BAD_DB := $(FLOW_DIR)/tests/bad_floorplan.odb
BAD_LOG := $(FLOW_DIR)/tests/bad_floorplan_check.log
check-floorplan-bad: $(FLOW_DIR)/3_2_scan.odb tests/cases/bad_floorplan.tcl tests/cases/bad_floorplan.expected \
                     scripts/check_floorplan.tcl
	mkdir -p $(dir $(BAD_DB))
	BAD_SOURCE=$(FLOW_DIR)/3_2_scan.odb BAD_DB=$(BAD_DB) \
	    $(PNR_RUN) tests/cases/bad_floorplan.tcl > $(FLOW_DIR)/logs/bad_floorplan.log 2>&1
	if FLOORPLAN_DEF=$(FLOW_DIR)/2_1_floorplan.def CHECK_DB=$(BAD_DB) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(BAD_LOG) 2>&1; then \
	    echo "the floorplan check passed a floorplan with known faults"; exit 1; fi
	grep "^FAIL" $(BAD_LOG)
	while read -r expected; do \
	    grep -qF "$$expected" $(BAD_LOG) || { echo "missed: $$expected"; exit 1; }; \
	done < tests/cases/bad_floorplan.expected
	@echo "the floorplan check failed on every known fault of the bad floorplan"

# DEF of the stitched placement for the early sign-off
early-def: $(FLOW_DIR)/3_2_scan.def
$(FLOW_DIR)/3_2_scan.def: $(FLOW_DIR)/3_2_scan.odb ;

# Flow of the continuous integration: synthesis through global placement and stitching
ci-flow: stitch check-constraints check-floorplan early-def

# Equivalence of the stitched netlist with the RTL
eqcheck: $(FLOW_DIR)/3_2_scan.odb tools/eqcheck_netlist.tcl
	$(eqcheck_run)

clean-flow:
	rm -rf $(FLOW_DIR)

# Reference model
.PHONY: model-check model-check-bad cases
model-check:
	python3 model/selfcheck.py

model-check-bad:
	! python3 model/selfcheck.py --case tests/cases/selfcheck_bad

cases:
	python3 model/gen_cases.py

# Sign-off on the sources and on the placed layout
CI_DIR := build/ci
.PHONY: ci signoff-function signoff-early
signoff-function:
	signoff run signoff/bmt.toml --only lock,design,bench,mutants --out $(CI_DIR)/function

signoff-early: early-def
	signoff run signoff/bmt.toml --early $(FLOW_DIR)/3_2_scan.def --out $(CI_DIR)/early

# Continuous integration
ci: model-check model-check-bad signoff-function ci-flow check-floorplan-bad eqcheck signoff-early netlist-checks
