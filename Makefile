# Implementation of bmt

FLOW_DIR ?= build/flow
THREADS ?= 4
export FLOW_DIR THREADS

# est_clk's period and the file of a grade's own flow settings. Only a grade's build
# sets them (make grade); the release's build runs at 8.510 ns with no such file.
EST_CLK_PERIOD ?= 8.510
SYNTH_EST_CLK_PERIOD ?= $(EST_CLK_PERIOD)
GRADE_SETTINGS ?=
export EST_CLK_PERIOD GRADE_SETTINGS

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
        equivalence check-constraints check-floorplan check-floorplan-bad clean-flow

all: detail picture timing

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates,
# so a fresh checkout or a touched file alone rebuilds nothing.
STAMP_DIR = $(FLOW_DIR)/stamps
STAMP_synth = $(RTL) $(SDC) $(SETTINGS) $(GRADE_SETTINGS) $(SYNTH_SCRIPT)
STAMP_floorplan = $(FLOW_DIR)/1_synth.v $(SETTINGS) $(GRADE_SETTINGS) $(LAYOUT_HOOKS) flow/load.tcl flow/floorplan.tcl \
                  flow/macros.tcl flow/pins.tcl flow/pins.tsv flow/scan_swap.tcl flow/grid.tcl
STAMP_place = $(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl $(GRADE_SETTINGS)
STAMP_stitch = $(FLOW_DIR)/3_1_place.odb flow/scan_stitch.tcl $(GRADE_SETTINGS)
STAMP_detail = $(FLOW_DIR)/3_2_scan.odb flow/detail_place.tcl $(GRADE_SETTINGS)

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/floorplan.sha: $(FLOW_DIR)/1_synth.v
$(STAMP_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb
$(STAMP_DIR)/stitch.sha: $(FLOW_DIR)/3_1_place.odb
$(STAMP_DIR)/detail.sha: $(FLOW_DIR)/3_2_scan.odb
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(STAMP_$*); echo "est_clk $(EST_CLK_PERIOD) ns, $(SYNTH_EST_CLK_PERIOD) ns in synthesis"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# The layout's stages are left out when LAYOUT_BUILT is set, so that the checks below
# can run on a finished layout in another folder (make signoff runs them so on the ECO's).
ifndef LAYOUT_BUILT
# Synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	EST_CLK_PERIOD=$(SYNTH_EST_CLK_PERIOD) $(SYNTH_RUN) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/1_synth.log; exit 1)
	grep -h "^cells\|^registers\|^area\|^worst" $(FLOW_DIR)/reports/1_synth_results.txt

# Floorplan, macros, pins, scan flops and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/2_floorplan.log; exit 1)

# Pin table from the pins of release 1.0, whose final DEF RELEASE_DEF names
.PHONY: pin-table
pin-table: scripts/pin_table.tcl
	@test -n "$(RELEASE_DEF)" || { echo "pin-table needs RELEASE_DEF, the final DEF of release 1.0"; exit 1; }
	tclsh scripts/pin_table.tcl $(RELEASE_DEF) > flow/pins.tsv.new
	mv flow/pins.tsv.new flow/pins.tsv

# Pin positions of the integration notes, from the pin table
.PHONY: pin-doc
pin-doc: flow/pins.tsv scripts/pin_doc.tcl
	tclsh scripts/pin_doc.tcl doc/integration.rst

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
endif

# Clock tree, routing and final views
# These stages run on ROUTE_THREADS, and the earlier stages keep THREADS.
ROUTE_THREADS ?= 8
ROUTE_SETTINGS := flow/route_settings.tcl flow/scenes.tcl flow/load.tcl $(SETTINGS) $(GRADE_SETTINGS) $(LAYOUT_HOOKS) $(ROUTE_HOOKS)
STAMP_cts = $(FLOW_DIR)/3_3_detail.odb flow/cts.tcl $(ROUTE_SETTINGS)
STAMP_repair = $(FLOW_DIR)/4_1_cts.odb flow/cts_repair.tcl $(ROUTE_SETTINGS)
STAMP_groute = $(FLOW_DIR)/4_2_repair.odb flow/global_route.tcl $(ROUTE_SETTINGS)
STAMP_route = $(FLOW_DIR)/4_3_groute.odb flow/detail_route.tcl $(ROUTE_SETTINGS)
STAMP_eco = $(FLOW_DIR)/4_4_route.odb flow/eco.tcl $(ROUTE_SETTINGS)
STAMP_final = $(FLOW_DIR)/4_5_eco.odb flow/final.tcl $(ROUTE_SETTINGS)

$(STAMP_DIR)/cts.sha: $(FLOW_DIR)/3_3_detail.odb
$(STAMP_DIR)/repair.sha: $(FLOW_DIR)/4_1_cts.odb
$(STAMP_DIR)/groute.sha: $(FLOW_DIR)/4_2_repair.odb
$(STAMP_DIR)/route.sha: $(FLOW_DIR)/4_3_groute.odb
$(STAMP_DIR)/eco.sha: $(FLOW_DIR)/4_4_route.odb
$(STAMP_DIR)/final.sha: $(FLOW_DIR)/4_5_eco.odb

ROUTE_STAGES := 4_1_cts 4_2_repair 4_3_groute 4_4_route 4_5_eco 5_final
$(foreach stage,$(ROUTE_STAGES),$(FLOW_DIR)/$(stage).odb): private THREADS = $(ROUTE_THREADS)

.PHONY: cts groute route routed-repair final gds views views-check views-check-bad sdf runs-picture check-clocks check-clocks-bad lockup-timing scan-enable-timing signoff

ifndef LAYOUT_BUILT
# Clock tree and the timing repair behind it
cts: $(FLOW_DIR)/4_2_repair.odb
$(FLOW_DIR)/4_1_cts.odb: $(STAMP_DIR)/cts.sha
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/logs/4_1_cts.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/4_1_cts.log; exit 1)
	grep -h "^cts " $(FLOW_DIR)/logs/4_1_cts.log
$(FLOW_DIR)/4_2_repair.odb: $(STAMP_DIR)/repair.sha
	$(PNR_RUN) flow/cts_repair.tcl > $(FLOW_DIR)/logs/4_2_repair.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/4_2_repair.log; exit 1)
	grep -h "^repair " $(FLOW_DIR)/logs/4_2_repair.log

# Global routing, antenna repair and fill cells
groute: $(FLOW_DIR)/4_3_groute.odb
$(FLOW_DIR)/4_3_groute.odb: $(STAMP_DIR)/groute.sha
	$(PNR_RUN) flow/global_route.tcl > $(FLOW_DIR)/logs/4_3_groute.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/4_3_groute.log; exit 1)
	grep -h "^global route overflow\|^groute_final\|^antenna" $(FLOW_DIR)/logs/4_3_groute.log

# Detailed routing
route: $(FLOW_DIR)/4_4_route.odb
$(FLOW_DIR)/4_4_route.odb: $(STAMP_DIR)/route.sha
	$(PNR_RUN) flow/detail_route.tcl > $(FLOW_DIR)/logs/4_4_route.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/4_4_route.log; exit 1)
	grep -h "^router violations\|^route " $(FLOW_DIR)/logs/4_4_route.log

# Last hold and slew repair on the routed database
routed-repair: $(FLOW_DIR)/4_5_eco.odb
$(FLOW_DIR)/4_5_eco.odb: $(STAMP_DIR)/eco.sha
	$(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/logs/4_5_eco.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/4_5_eco.log; exit 1)
	grep -h "^router violations\|^antenna nets\|^eco " $(FLOW_DIR)/logs/4_5_eco.log

# Final database, DEF, netlist and parasitics
$(FLOW_DIR)/5_final.odb: $(STAMP_DIR)/final.sha
	$(PNR_RUN) flow/final.tcl > $(FLOW_DIR)/logs/5_final.log 2>&1 || (tail -30 $(FLOW_DIR)/logs/5_final.log; exit 1)
$(FLOW_DIR)/5_final.def $(FLOW_DIR)/5_final.v $(FLOW_DIR)/5_final.spef: $(FLOW_DIR)/5_final.odb ;
endif

# GDS merged by KLayout from the final DEF and the layouts of the cells and SRAMs
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_LEFS = $(shell echo 'source $(SETTINGS); puts [concat $$tech_lef $$cell_lef $$sram_lefs]' | tclsh)
GDS_CELLS = $(shell echo 'set env(THREADS) 1; source flow/route_settings.tcl; puts [concat $$cell_gds $$sram_gds]' | tclsh)
GDS_LAYER_MAP = $(shell echo 'set env(THREADS) 1; source flow/route_settings.tcl; puts $$layer_map' | tclsh)
ifndef LAYOUT_BUILT
gds: $(FLOW_DIR)/5_final.gds
$(FLOW_DIR)/5_final.gds: $(FLOW_DIR)/5_final.odb flow/gds_merge.py
	GDS_DEF=$(FLOW_DIR)/5_final.def GDS_OUT=$@ GDS_LAYER_MAP="$(GDS_LAYER_MAP)" GDS_LEFS="$(GDS_LEFS)" \
	    GDS_CELLS="$(GDS_CELLS)" $(KLAYOUT_PYTHON) flow/gds_merge.py
endif

# Picture of the final layout
$(FLOW_DIR)/bmt_final.png: $(FLOW_DIR)/5_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/5_final.def PICTURE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/picture_final.log; exit 1)

final: $(FLOW_DIR)/5_final.gds $(FLOW_DIR)/bmt_final.png

# Hand-off views: LEF abstract, flat SDC of every mode, and a Liberty model of each corner,
# written in a session of its own; the netlist, the SPEF and the GDS come from the final stage
VIEW_DIR = $(FLOW_DIR)/views
VIEW_STEPS := abstract slow typ fast
views: $(foreach step,$(VIEW_STEPS),$(VIEW_DIR)/$(step).done) $(FLOW_DIR)/5_final.gds
	@echo "hand-off views in $(VIEW_DIR): $$(cd $(VIEW_DIR) && ls bmt*); netlist, SPEF and GDS: $(FLOW_DIR)/5_final.v, 5_final.spef, 5_final.gds"
$(VIEW_DIR)/%.done: $(FLOW_DIR)/5_final.odb $(FLOW_DIR)/5_final.spef flow/views.tcl $(SDC)
	mkdir -p $(VIEW_DIR)
	VIEW_STEP=$* $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/logs/views_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_$*.log; exit 1)
	touch $@

# Read the views back: the LEF and each Liberty model in a small top, and the model's
# port arcs against the flat timing of the routed block at the same corner
views-check: views scripts/check_views.py scripts/check_views.tcl scripts/view_arcs.sdc
	$(PYTHON) scripts/check_views.py --pnr "$(PNR_RUN)" --netlist $(FLOW_DIR)/5_final.v --work $(CHECK_DIR)/views

# The read-back must fail on a copy of the slow model with the arcs of one output and the checks
# of one input moved by 0.2 ns
views-check-bad: views scripts/check_views.py scripts/check_views.tcl scripts/view_arcs.sdc
	$(call expect_failure,scripts/check_views.py --pnr "$(PNR_RUN)",$(FLOW_DIR)/5_final.v,tests/cases/views_shifted_arc.edit,$(CHECK_DIR)/views_bad,tests/cases/views_shifted_arc.expected)

# Delays of the routed block at the slow and fast corners, one session each
SDF_CORNERS := slow fast
sdf: $(foreach corner,$(SDF_CORNERS),$(FLOW_DIR)/sdf/bmt_$(corner).sdf)
$(FLOW_DIR)/sdf/bmt_%.sdf: private THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/sdf/bmt_%.sdf: $(FLOW_DIR)/5_final.odb flow/sdf.tcl constraints/func.sdc
	SDF_CORNER=$* $(PNR_RUN) flow/sdf.tcl > $(FLOW_DIR)/logs/sdf_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/sdf_$*.log; exit 1)

# Small pictures of the layouts for runs/, with the SRAMs labelled: runs/bmt_routed.png
# from the 117.5 MHz layout's final DEF and runs/bmt_grade.png from the 125 MHz grade's
.PHONY: runs-picture-grade
RUNS_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 openroad -no_splash -exit flow/picture.tcl
runs-picture: flow/picture.tcl
	mkdir -p $(LAYOUT117_FLOW)/logs
	PICTURE_DEF=$(LAYOUT117_FLOW)/5_final.def PICTURE=runs/bmt_routed.png PICTURE_NOTE="the 117.5 MHz layout" \
	    $(RUNS_PICTURE) > $(LAYOUT117_FLOW)/logs/picture_runs.log 2>&1 || (tail -20 $(LAYOUT117_FLOW)/logs/picture_runs.log; exit 1)
	grep -h "^picture" $(LAYOUT117_FLOW)/logs/picture_runs.log
runs-picture-grade: flow/picture.tcl
	mkdir -p $(GRADE_FLOW)/logs
	PICTURE_DEF=$(GRADE_FLOW)/5_final.def PICTURE=runs/bmt_grade.png PICTURE_NOTE="the 125 MHz grade's layout" \
	    $(RUNS_PICTURE) > $(GRADE_FLOW)/logs/picture_runs.log 2>&1 || (tail -20 $(GRADE_FLOW)/logs/picture_runs.log; exit 1)
	grep -h "^picture" $(GRADE_FLOW)/logs/picture_runs.log

# Insertion delay and skew of the fast trees in every mode, then the arrival of every
# tree at both corners for the chip's balancing
CLOCK_DB ?= $(FLOW_DIR)/5_final.odb
check-clocks: private THREADS = $(ROUTE_THREADS)
check-clocks: $(CLOCK_DB) scripts/check_clocks.tcl scripts/clock_arrivals.tcl
	CHECK_DB=$(CLOCK_DB) $(PNR_RUN) scripts/check_clocks.tcl > $(FLOW_DIR)/logs/check_clocks.log 2>&1; status=$$?; \
	    grep "^PASS\|^FAIL\|^checking\|sinks in\|^Error\|^     " $(FLOW_DIR)/logs/check_clocks.log; \
	    CHECK_DB=$(CLOCK_DB) $(PNR_RUN) scripts/clock_arrivals.tcl > $(FLOW_DIR)/logs/clock_arrivals.log 2>&1 || status=1; \
	    grep "^arrival\|^reference\|^PASS\|^FAIL\|^measuring\|^Error" $(FLOW_DIR)/logs/clock_arrivals.log; exit $$status

# The clock check must fail where a limit lies below the measured figure
CLOCKS_BAD_LOG := $(FLOW_DIR)/tests/check_clocks_bad.log
check-clocks-bad: private THREADS = $(ROUTE_THREADS)
check-clocks-bad: $(CLOCK_DB) scripts/check_clocks.tcl
	mkdir -p $(dir $(CLOCKS_BAD_LOG))
	if CHECK_DB=$(CLOCK_DB) INSERTION_LIMIT=1.0 SKEW_LIMIT=0.1 \
	    $(PNR_RUN) scripts/check_clocks.tcl > $(CLOCKS_BAD_LOG) 2>&1; then \
	    echo "the clock check passed limits below the measured figures"; exit 1; fi
	grep "^FAIL" $(CLOCKS_BAD_LOG)
	grep -q "^FAIL func .*insertion .* (limit 1.00)" $(CLOCKS_BAD_LOG)
	@echo "the clock check failed on limits below the measured figures"

# Shift setup and hold into and out of the scan lock-up latch, on the routed layout at both corners
lockup-timing: private THREADS = $(ROUTE_THREADS)
lockup-timing: $(CLOCK_DB) flow/lockup_timing.tcl
	CHECK_DB=$(CLOCK_DB) LOCKUP_REPORT=$(FLOW_DIR)/reports/5_lockup_timing.txt \
	    $(PNR_RUN) flow/lockup_timing.tcl > $(FLOW_DIR)/logs/lockup_timing.log 2>&1; status=$$?; \
	    grep "^shift_\|^FAIL\|^Error" $(FLOW_DIR)/logs/lockup_timing.log; exit $$status

# Setup and hold of scan_en in shift, on the routed layout at both corners, and its window at the pin
scan-enable-timing: private THREADS = $(ROUTE_THREADS)
scan-enable-timing: $(CLOCK_DB) scripts/scan_enable_timing.tcl
	CHECK_DB=$(CLOCK_DB) SCAN_ENABLE_REPORT=$(FLOW_DIR)/reports/5_scan_enable_timing.txt \
	    $(PNR_RUN) scripts/scan_enable_timing.tcl > $(FLOW_DIR)/logs/scan_enable_timing.log 2>&1; status=$$?; \
	    grep "^shift_\|^FAIL\|^Error" $(FLOW_DIR)/logs/scan_enable_timing.log; exit $$status

# Full sign-off of the two layouts of the delivered function: release 1.1's frozen
# layout to GDS, held to its committed checksums (the other layouts keep its pins and
# outline), then the patched copy laid out at 117.5 MHz and as the 125 MHz grade. Both
# read the patched copy, which is written once here, ahead of them. They run in two
# jobs side by side, each printing its output when it ends. Each step has a line of
# its own and notes its failure, so that every step runs and make -n runs none of them.
# SIGNOFF_FLAGS passes --record, which renews runs/signoff.csv, or --release;
# GRADE_SIGNOFF_FLAGS does the same for the grade alone.
SIGNOFF_FAILED := build/signoff_full.failed
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: signoff-117 signoff-grade release-1-1-sums release-sums-bad
signoff: final
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) release-1-1-sums || echo "release 1.1 checksums" >> $(SIGNOFF_FAILED)
	$(MAKE) eco-source || echo "eco-source" >> $(SIGNOFF_FAILED)
	$(MAKE) -j 2 --output-sync=target signoff-117 signoff-grade
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed in:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "sign-off and the project's checks passed: 117.5 MHz layout and 125 MHz grade"

# The 117.5 MHz layout
signoff-117:
	@echo "signoff-117 started $$(date +%H:%M:%S)"
	$(MAKE) layout117-layout || echo "117.5 MHz layout" >> $(SIGNOFF_FAILED)
	@echo "117.5 MHz layout built $$(date +%H:%M:%S)"
	signoff run signoff/bmt_117.toml --out build/signoff_117 $(SIGNOFF_FLAGS) || echo "signoff (117.5 MHz)" >> $(SIGNOFF_FAILED)
	$(MAKE) layout117-checks || echo "project checks (117.5 MHz)" >> $(SIGNOFF_FAILED)
	@echo "signoff-117 ended $$(date +%H:%M:%S)"

# The 125 MHz grade
signoff-grade:
	@echo "signoff-grade started $$(date +%H:%M:%S)"
	$(MAKE) grade-layout || echo "grade layout" >> $(SIGNOFF_FAILED)
	@echo "grade laid out $$(date +%H:%M:%S)"
	signoff run signoff/bmt_125.toml --out build/signoff_grade $(GRADE_SIGNOFF_FLAGS) || echo "signoff (grade)" >> $(SIGNOFF_FAILED)
	$(MAKE) grade-checks || echo "project checks (grade)" >> $(SIGNOFF_FAILED)
	@echo "signoff-grade ended $$(date +%H:%M:%S)"

# Release 1.1's final DEF and synthesized netlist against the checksums of its release run
release-1-1-sums: release_1_1.sha256
	sha256sum -c release_1_1.sha256
	@echo "build/flow holds release 1.1's final DEF and synthesized netlist"

# The comparison must fail on the grade's layout, which differs from release 1.1's
release-sums-bad: release_1_1.sha256
	if sed 's| build/flow/| $(GRADE_FLOW)/|' release_1_1.sha256 | sha256sum -c; then \
	    echo "FAIL $@: the grade's layout passed release 1.1's checksums"; exit 1; fi
	@echo "PASS $@: release 1.1's checksums failed on the grade's layout"

# The project's own checks on the final layout in FLOW_DIR; each notes its failure and
# the rest still run
FINAL_NETLIST = $(FLOW_DIR)/5_final.v
FLOORPLAN_DEF ?= $(FLOW_DIR)/2_1_floorplan.def
CHECK_LABEL ?=
CHECK_SUFFIX = $(if $(CHECK_LABEL), ($(CHECK_LABEL)))
CHECKS_FAILED = $(CHECK_DIR)/project_checks.failed
.PHONY: project-checks
project-checks:
	@echo "project checks on $(FLOW_DIR)$(CHECK_SUFFIX)"
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECKS_FAILED)
	$(MAKE) check-clocks || echo "check-clocks$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_DIR)/5_final.odb || echo "check-floorplan$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	$(MAKE) occ-check scan-check xcheck latency-check OCC_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
	    XCHECK_NETLIST=$(FINAL_NETLIST) LATENCY_NETLIST=$(FINAL_NETLIST) || echo "netlist checks$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	$(MAKE) split-check || echo "split-check$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	$(MAKE) scan-enable-timing || echo "scan-enable-timing$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	$(MAKE) occ-timed || echo "occ-timed$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	$(MAKE) views-check || echo "views-check$(CHECK_SUFFIX)" >> $(CHECKS_FAILED)
	@if [ -s $(CHECKS_FAILED) ]; then echo "project checks failed in:"; cat $(CHECKS_FAILED); exit 1; fi
	@echo "project checks on $(FLOW_DIR)$(CHECK_SUFFIX) passed"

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
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_DB=$(CHECK_DB) \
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
equivalence: $(FLOW_DIR)/3_2_scan.odb $(EQUIVALENCE_NETLIST_SCRIPT)
	$(EQUIVALENCE_RUN)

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

# ECO sources
# The frozen tree stays as it is. Each ECO patch in eco/ applies, in name order,
# to a copy of the sources that the bench and the model need, and a patch that
# needs fuzz to apply fails the copy.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TREE := rtl model tests tb
ECO_CASE_PATCHES := eco/04_case_results.patch eco/05_case_symbols.patch
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# The copy is made in a scratch folder and synchronized by content, so that a file
# keeps its date while its content stays, and the ECO's stages are redone only when
# their inputs change.
.PHONY: eco-source eco-model-check eco-cases
eco-source:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -a $(ECO_TREE) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$$patch \
	        || { echo "FAIL eco-source: $$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(ECO_SRC)
	rsync -rlc --delete --itemize-changes $(ECO_SRC).new/ $(ECO_SRC)/ > $(ECO_DIR)/src_changes.txt
	@echo "files written or removed in $(ECO_SRC): $$(grep -c '^>\|^\*deleting' $(ECO_DIR)/src_changes.txt)"
	rm -rf $(ECO_SRC).new
	@echo "ECO sources in $(ECO_SRC)"

# Self-check of the patched model, and its failure on the bad case
eco-model-check:
	python3 $(ECO_SRC)/model/selfcheck.py
	! python3 $(ECO_SRC)/model/selfcheck.py --case $(ECO_SRC)/tests/cases/selfcheck_bad

# Regenerate the cases with the patched model and write their patches
# The generator runs on a copy without the case patches, and git diffs the new
# folders against the frozen ones in a scratch index. The records and the
# symbol stores go in patches of their own, so that the results read apart
# from the bulk of the symbols.
ECO_CASE_WORK := $(ECO_DIR)/cases
ECO_CASE_HEADER := generated by make eco-cases (model/gen_cases.py of the patched copy); do not edit
eco-cases:
	$(MAKE) eco-source ECO_PATCHES="$(filter-out $(ECO_CASE_PATCHES),$(ECO_PATCHES))"
	python3 $(ECO_SRC)/model/gen_cases.py
	rm -rf $(ECO_CASE_WORK)
	mkdir -p $(ECO_CASE_WORK)/tests
	cp -a tests/cases $(ECO_CASE_WORK)/tests/
	cd $(ECO_CASE_WORK) && git init -q && git add -A
	rm -rf $(ECO_CASE_WORK)/tests/cases
	cp -a $(ECO_SRC)/tests/cases $(ECO_CASE_WORK)/tests/
	{ echo "Case results of release 1.2, $(ECO_CASE_HEADER)"; echo; \
	  cd $(ECO_CASE_WORK) && git diff --no-color --stat=100 -- . ':!*symbols.hex' && echo && \
	  git diff --no-color -- . ':!*symbols.hex'; } > eco/04_case_results.patch
	{ echo "Case symbol stores of release 1.2, $(ECO_CASE_HEADER)"; echo; \
	  cd $(ECO_CASE_WORK) && git diff --no-color --stat=100 -- '*symbols.hex' && echo && \
	  git diff --no-color -- '*symbols.hex'; } > eco/05_case_symbols.patch
	@for patch in $(ECO_CASE_PATCHES); do echo "wrote $$patch: $$(grep -c '^diff --git' $$patch) files"; done

# Sign-off on the sources and on the placed layout
CI_DIR := build/ci
.PHONY: ci signoff-function signoff-early
signoff-function:
	signoff run signoff/bmt.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

signoff-early: early-def
	signoff run signoff/bmt.toml --early $(FLOW_DIR)/3_2_scan.def --out $(CI_DIR)/early

# Continuous integration
# The sign-off runs on the sources, the patched copy and the layout steps don't
# depend on each other, so they run side by side, each with its output kept together.
CI_JOBS ?= 6
.PHONY: ci-jobs ci-bench ci-coverage ci-mutants ci-patched ci-layout
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-jobs

ci-jobs: model-check model-check-bad ci-bench ci-coverage ci-mutants ci-patched ci-layout

ci-bench:
	signoff run signoff/bmt.toml --only lock,design,bench --out $(CI_DIR)/bench

ci-coverage:
	signoff run signoff/bmt.toml --only coverage --out $(CI_DIR)/coverage

ci-mutants:
	signoff run signoff/bmt.toml --only mutants --out $(CI_DIR)/mutants

# The benches of the 117.5 MHz layout and of the grade share one job, behind its one
# write of the patched copy, because two jobs that write the copy at once break each
# other. After that write they only read it, so they run side by side.
.PHONY: ci-bench-117 ci-grade-bench
ci-patched:
	$(MAKE) eco-source
	$(MAKE) eco-model-check ci-bench-117 ci-grade-bench ci-split

ci-bench-117:
	signoff run signoff/bmt_117.toml --only lock,design,bench --out $(CI_DIR)/bench_117

ci-grade-bench:
	signoff run signoff/bmt_125.toml --only lock,design,bench --out $(CI_DIR)/grade_bench

# The split runs on the patched copy's synthesis, and the reset tests' bad runs on release 1.2's source
.PHONY: ci-split
CI_SPLIT_VARS = TESTS_DIR=$(ECO_SRC)/tests CHECK_DIR=$(CI_DIR)/split_checks
ci-split:
	$(MAKE) synth FLOW_DIR=$(CI_DIR)/split_flow RTL="$(PATCHED_RTL)"
	$(MAKE) split-check FLOW_DIR=$(CI_DIR)/split_flow LAYOUT_BUILT=1 $(CI_SPLIT_VARS)
	$(MAKE) split-check-bad reset-bench-bad split-check-bad14 reset-bench-bad14 $(CI_SPLIT_VARS)

# CI stops at the stitched placement, so its workload runs on that netlist
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad equivalence signoff-early
	$(MAKE) netlist-checks LATENCY_NETLIST=$(FLOW_DIR)/3_2_scan.v

# Feed points of the static drop at the chip's assumed straps
power-sources: $(FLOW_DIR)/5_final.def scripts/power_sources.py
	python3 scripts/power_sources.py $(FLOW_DIR)/5_final.def > signoff/power_sources.toml

# Release 1.2's source, the copy with patches 01 to 05 only, and its synthesis, the
# input with known faults of the bad runs of the reset tests
RELEASE12_DIR := build/release12
RELEASE12_SRC := $(RELEASE12_DIR)/src
RELEASE12_FLOW := $(RELEASE12_DIR)/flow
RELEASE12_PATCHES = $(filter-out eco/06_% eco/07_% eco/08_% eco/09_%,$(sort $(wildcard eco/*.patch)))
.PHONY: release12-source release12-synth
release12-source:
	$(MAKE) eco-source ECO_DIR=$(RELEASE12_DIR) ECO_SRC=$(RELEASE12_SRC) ECO_PATCHES="$(RELEASE12_PATCHES)"

release12-synth: release12-source
	$(MAKE) synth FLOW_DIR=$(RELEASE12_FLOW) \
	    RTL="$(RELEASE12_SRC)/rtl/bmt_pkg.sv $(filter-out %/bmt_pkg.sv,$(addprefix $(RELEASE12_SRC)/,$(RTL)))"

# Release 1.4's source, input with known faults of the bad runs of the APPLY and est reset
# tests: the patched copy without the mend of patch 08 and its tests in patch 09
RELEASE14_DIR := build/release14
RELEASE14_SRC := $(RELEASE14_DIR)/src
RELEASE14_FLOW := $(RELEASE14_DIR)/flow
RELEASE14_PATCHES = $(filter-out eco/08_% eco/09_%,$(sort $(wildcard eco/*.patch)))
.PHONY: release14-source release14-synth
release14-source:
	$(MAKE) eco-source ECO_DIR=$(RELEASE14_DIR) ECO_SRC=$(RELEASE14_SRC) ECO_PATCHES="$(RELEASE14_PATCHES)"

release14-synth: release14-source
	$(MAKE) synth FLOW_DIR=$(RELEASE14_FLOW) \
	    RTL="$(RELEASE14_SRC)/rtl/bmt_pkg.sv $(filter-out %/bmt_pkg.sv,$(sort $(wildcard $(RELEASE14_SRC)/rtl/*.sv)))"

# Layout of 117.5 MHz
# The delivered function, the patched copy that make eco-source writes, laid out afresh
# in a folder of its own by the release's scripts and settings, with the layer adjustments
# of layout117/settings.tcl, on the release's floorplan, pin table and macro places, with
# est_clk at the release's 8.510 ns.
LAYOUT117_DIR := build/layout117
LAYOUT117_FLOW := $(LAYOUT117_DIR)/flow
PATCHED_RTL = $(ECO_SRC)/rtl/bmt_pkg.sv $(filter-out %/bmt_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
LAYOUT117_FILE := layout117/settings.tcl
LAYOUT117_VARS = FLOW_DIR=$(LAYOUT117_FLOW) RTL="$(PATCHED_RTL)" GRADE_SETTINGS=$(LAYOUT117_FILE)

.PHONY: layout117 layout117-layout layout117-checks
layout117:
	$(MAKE) eco-source
	$(MAKE) layout117-layout

layout117-layout:
	$(MAKE) final $(LAYOUT117_VARS)

# The project's checks on the 117.5 MHz layout, with the patched copy's scripts, bench and cases
LAYOUT117_CHECK_VARS = $(LAYOUT117_VARS) LAYOUT_BUILT=1 CHECK_DIR=$(LAYOUT117_DIR)/checks TESTS_DIR=$(ECO_SRC)/tests \
    FLOORPLAN_DEF=$(LAYOUT117_FLOW)/2_1_floorplan.def LATENCY_FLAGS="--limits signoff/bmt.limits.toml --cases-at $(ECO_SRC)/tests" \
    CHECK_LABEL="117.5 MHz"
layout117-checks:
	$(MAKE) project-checks $(LAYOUT117_CHECK_VARS)

# Grade of 125 MHz
# The delivered function, the patched copy that make eco-source writes, laid out afresh
# in a folder of its own by the release's scripts on the release's floorplan, pin table
# and macro places, with est_clk at 8.000 ns. Its own settings stand in GRADE_FILE, which
# only this build names; build/flow never sees them.
# Synthesis at 8.000 ns gave 52.50% at the floorplan, outside the floorplan check's
# window, so the grade is synthesized at the release's 8.510 ns and timed at 8.000 ns
# from the floorplan on (run record The 125 MHz grade).
GRADE_DIR := build/grade
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_PERIOD := 8.000
GRADE_FILE := grade/settings.tcl
GRADE_SYNTH_PERIOD := 8.510
GRADE_VARS = FLOW_DIR=$(GRADE_FLOW) RTL="$(PATCHED_RTL)" EST_CLK_PERIOD=$(GRADE_PERIOD) \
    SYNTH_EST_CLK_PERIOD=$(GRADE_SYNTH_PERIOD) GRADE_SETTINGS=$(GRADE_FILE)

.PHONY: grade grade-layout grade-place grade-checks
grade:
	$(MAKE) eco-source
	$(MAKE) grade-layout

grade-layout:
	$(MAKE) final $(GRADE_VARS)

# The project's checks on the grade's layout at 8.000 ns, with the patched copy's scripts,
# bench and cases, and the grade's own floorplan
GRADE_CHECK_VARS = $(GRADE_VARS) LAYOUT_BUILT=1 CHECK_DIR=$(GRADE_DIR)/checks TESTS_DIR=$(ECO_SRC)/tests \
    FLOORPLAN_DEF=$(GRADE_FLOW)/2_1_floorplan.def LATENCY_FLAGS="--limits signoff/bmt.limits.toml --cases-at $(ECO_SRC)/tests" \
    CHECK_LABEL=grade
grade-checks:
	$(MAKE) project-checks $(GRADE_CHECK_VARS)

# The grade's placement and its timing in every mode, where closure attempts are judged
grade-place:
	$(MAKE) eco-source
	$(MAKE) detail timing $(GRADE_VARS)
