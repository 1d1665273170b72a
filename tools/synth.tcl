# Synthesis of bmt with gatesyn

source flow/settings.tcl
set out_dir $::env(FLOW_DIR)
set report_dir $out_dir/reports

# Read the libraries
set_thread_count $thread_count
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef {*}$sram_lefs
set_dont_use $synth_dont_use

# Keep every register of the source, so that scan and the register checks see them all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Read the design
read_rtl -top bmt {*}$::env(RTL_FILES)
link_design bmt
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Stop scan_clk behind the shift gates and the APB clock mux. gatesyn cuts paths at a
# case analysis but carries no constant through logic, so scan_mode alone does not stop it.
set_clock_sense -stop_propagation -clocks [get_clocks scan_clk] \
    [get_pins {u_occ_est.u_shift_gate.u_icg/GCLK u_occ_smp.u_shift_gate.u_icg/GCLK u_apb_clock_mux.u_mux/X}]

# Keep the clock cells of the RTL as instantiated
foreach pattern $clock_cells {
    set_dont_touch [get_cells $pattern]
}

# Build the netlist
puts "synthesizing bmt with [llength $::env(RTL_FILES)] source files"
# Build at high effort, which gave about 1% less cell area than the default on this netlist
synthesize -effort high -stages $out_dir/synth_stages

# Write the netlist and its reports
file mkdir $report_dir
write_netlist $out_dir/1_synth.v
report_results > $report_dir/1_synth_results.txt
report_cell_usage > $report_dir/1_synth_cells.txt
report_checks -path_count 20 > $report_dir/1_synth_paths.txt
report_memories > $report_dir/1_synth_memories.txt
puts "netlist written to $out_dir/1_synth.v"
