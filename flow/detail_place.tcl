# Detailed placement of bmt

source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/3_2_scan.odb
estimate_parasitics -placement

# Put a buffer at every port; ports under case analysis need one by hand
buffer_ports -inputs -outputs
foreach port $case_ports {
    set pin [[[ord::get_db_block] findBTerm $port] getBBox]
    insert_buffer -net [[[ord::get_db_block] findBTerm $port] getNet] -buffer_cell $port_buffer \
        -location [list [microns [$pin xCenter]] [microns [$pin yCenter]]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair slew, load and fanout, scan enable included, then legalize
repair_design {*}$repair_design_options
detailed_placement

# Repair setup in every mode
repair_timing -setup
detailed_placement
check_placement

# Connect the supplies of new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report the estimate
estimate_parasitics -placement
report_wns
report_tns
report_design_area
write_stage 3_3_detail
