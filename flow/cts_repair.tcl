# Timing repair behind the clock tree of bmt

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl

# Read the constraints again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
load_scenes $::env(FLOW_DIR)/4_1_cts.odb
estimate_parasitics -placement
report_scenes tree

# Repair slew and load of the new nets
repair_design {*}$repair_design_options
detailed_placement

# Repair setup at the slow corner and hold at both, in every mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Connect the supplies of new cells
global_connect

# Report the estimate
estimate_parasitics -placement
report_scenes repair
report_design_area
write_stage 4_2_repair
