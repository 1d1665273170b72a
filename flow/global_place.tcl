# Global placement of bmt

source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/2_floorplan.odb

# Spread the cells, timed in every mode
global_placement -timing_driven -density $place_density

# Report the estimate
estimate_parasitics -placement
report_wns
report_tns
write_stage 3_1_place
