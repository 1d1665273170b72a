# Detailed routing of bmt

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes $::env(FLOW_DIR)/4_3_groute.odb
set flow_dir $::env(FLOW_DIR)

# Route on the guides of the global route
set_routing_layers -signal [join $routing_layers -]
set drc_report $flow_dir/reports/4_4_route_drc.rpt
detailed_route -top_routing_layer [lindex $routing_layers end] -output_drc $drc_report -verbose 1
puts "router violations: [count_markers $drc_report]"
puts "antenna nets: [check_antennas -report_file $flow_dir/reports/4_4_antenna.rpt]"
global_connect

# Report timing on the extracted wires
write_stage 4_4_route
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$extract_options
report_scenes route
