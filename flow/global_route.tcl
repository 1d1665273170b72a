# Global routing of bmt

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes $::env(FLOW_DIR)/4_2_repair.odb
set flow_dir $::env(FLOW_DIR)

# Route signals on Metal2 to Metal5, with room left on the lower layers for the router
set_routing_layers -signal [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only while gcell edges stay over their adjusted
# capacity, so the report of the last routing call tells whether any overflow is left.
set congestion_report $flow_dir/reports/4_3_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_scenes groute

# Repair what the routes broke, and route the changed nets again
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes groute_repair

# Repair antennas with diodes and route their nets again
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement

# Drop the congestion markers of the earlier routes before the last one
# The router copies every stored marker into a later congestion report, so a first route's
# overflow that the repairs have since cleared would still stop the stage.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete -force $congestion_report
global_route -end_incremental

# Route every net afresh where the incremental routes leave overflow
# The incremental router reroutes only the changed nets and those beside the congestion,
# while a full route may move any net out of the way. The release sets this off.
if {$groute_full_reroute && [file exists $congestion_report]} {
    puts "incremental routes overflow; routing every net again"
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete -force $congestion_report
    global_route -congestion_report_file $congestion_report -verbose
}

# Detailed routing starts only from global routes without overflow
set overflow_edges 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow_edges [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "global route overflow: $overflow_edges gcell edges over their adjusted capacity"
if {[file exists $congestion_report]} {
    error "global routes overflow; see $congestion_report"
}
check_placement
puts "antenna nets left: [check_antennas -report_file $flow_dir/reports/4_3_antenna.rpt]"

# Fill the rows with plain fill cells, since decap cells break rule M1.b
filler_placement $fill_cells
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report the estimate
estimate_parasitics -global_routing
report_scenes groute_final
report_design_area
write_guides $flow_dir/4_3_groute.guide
write_stage 4_3_groute
