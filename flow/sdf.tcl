# Delays of the routed block

source flow/route_settings.tcl
source flow/load.tcl
set flow_dir $::env(FLOW_DIR)
set corner $::env(SDF_CORNER)
set_thread_count $thread_count

# Load only this corner's libraries
if {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs $fast_libs
} else {
    error "SDF_CORNER must be slow or fast, not $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $flow_dir/5_final.odb

# Time the functional mode on the extracted wires of the final layout
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/5_final.spef

# Write the cell and wire delays of this corner
file mkdir $flow_dir/sdf
write_sdf -divider . -include_typ -compute_unused_arcs $flow_dir/sdf/bmt_$corner.sdf
puts "wrote $flow_dir/sdf/bmt_$corner.sdf"
