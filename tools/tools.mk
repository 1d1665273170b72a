# Tool commands of the flow

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

# Synthesis runs its own Tcl script
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(FLOW_DIR)/logs/1_synth.run.json $(SYNTH_SCRIPT)

# Layout steps are OpenROAD Tcl scripts, with settings of laypnr's own in a hook
PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
ROUTE_HOOKS := tools/route_hooks.tcl

# Equivalence of the stitched netlist against the RTL; the checker refuses
# paths through links, so it runs in the real folder with inputs one level down
EQUIVALENCE_NETLIST_SCRIPT := tools/eqcheck_netlist.tcl
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_BUDGET_S := 1500

define EQUIVALENCE_RUN
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top bmt $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUTPUTS),--remove-port '$(port)') \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || (tail -5 $(EQ_DIR)/ref.log; exit 1)
	FLOW_DIR=$(FLOW_DIR) EQ_NETLIST=$(EQ_DIR)/in/net.v \
	    $(PNR_RUN) $(EQUIVALENCE_NETLIST_SCRIPT) > $(EQ_DIR)/netlist.log 2>&1 || (tail -5 $(EQ_DIR)/netlist.log; exit 1)
	cp -r $(FLOW_DIR)/synth_stages $(EQ_DIR)/in/stages
	if grep -q '^x ' $(EQ_DIR)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	echo "the reference holds x: golden_x $$golden_x"; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'bmt'" \
	    "verilog_design2_top: 'bmt'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['est_clk', 'smp_clk', 'apb_clk', 'scan_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {est_rst_n: 0, smp_rst_n: 0, apb_rst_n: 0}" \
	    "reset_cycles: 3" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -20 eqcheck.log; \
	    echo "equivalence check ended with code $$status"; exit $$status
endef

# Register-by-register equivalence of two netlists for the functional ECO: the
# patched copy's synthesis against the frozen one, and the patched final netlist
# against the patched copy's synthesis
ECO_PROVE = ECO_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) tools/eco_prove.sh
