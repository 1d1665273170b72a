# Hold and slew repair on the routed database of bmt

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes $::env(FLOW_DIR)/4_4_route.odb
set flow_dir $::env(FLOW_DIR)
set rules $platform_dir/IHP_rcx_patterns.rules

# Time the routed wires
extract_parasitics -ext_model_file $rules {*}$extract_options
report_scenes routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every instance's cell and place, to find what the repair changes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# Repair slew, load and hold between incremental global routes
remove_fillers
global_route -start_incremental

# Give an input port a buffer of its own where the repairs left logic other than a register on its net
# The global-route repair took the buffers off smp_rst_n and put a reset mux on the port.
# Hold repair turns some port buffers into delay cells, which serve as well.
set port_buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
foreach input [all_inputs -no_clocks] {
    set port [get_full_name $input]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set buffered 0
        foreach pattern $port_buffer_cells {
            if {[string match $pattern [$master getName]]} {
                set buffered 1
            }
        }
        if {[$iterm isInputSignal] && ![$master isSequential] && !$buffered} {
            incr logic
        }
    }
    if {$logic == 0} {
        continue
    }
    set pin [$bterm getBBox]
    insert_buffer -net $net -buffer_cell $port_buffer \
        -location [list [microns [$pin xCenter]] [microns [$pin yCenter]]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port_buffered
    puts "buffer put on port $port, which drove $logic logic pins"
}
repair_design {*}$repair_design_options
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Remove the wires of the nets at new, resized or moved cells, so that the router lays them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        lappend touched [$net getName]
    }
}
puts "wires removed from [llength $touched] nets"
global_route -end_incremental

# Route the changed nets
set drc_report $flow_dir/reports/4_5_eco_drc.rpt
detailed_route -top_routing_layer [lindex $routing_layers end] -output_drc $drc_report -verbose 1
puts "router violations: [count_markers $drc_report]"
puts "antenna nets: [check_antennas -report_file $flow_dir/reports/4_5_antenna.rpt]"

# Fill the rows again and connect the supplies
filler_placement $fill_cells
check_placement
global_connect
write_stage 4_5_eco

# Report the repaired design
extract_parasitics -ext_model_file $rules {*}$extract_options
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
