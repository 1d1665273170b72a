# Final views of bmt

source flow/route_settings.tcl
source flow/load.tcl
read_libraries
read_db $::env(FLOW_DIR)/4_5_eco.odb
set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count

# Write the database, the DEF and the netlist, fill cells left out of the netlist
write_stage 5_final
write_verilog -remove_cells $fill_cells $flow_dir/5_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/5_final_pg.v

# Extract the slow corner's parasitics for the hand-off
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_dir/5_final.spef
