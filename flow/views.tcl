# Hand-off views of bmt

source flow/route_settings.tcl
source flow/load.tcl
set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
file mkdir $view_dir
set step $::env(VIEW_STEP)
set_thread_count $thread_count

set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

if {$step eq "abstract"} {
    # Write the LEF abstract and the flat SDC of every mode
    read_libraries
    read_db $flow_dir/5_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/bmt.lef
    puts "wrote $view_dir/bmt.lef"

    # Refer the port budgets to this layout's trees
    # The constraints name the register nearest each clock's mean arrival only once the tree
    # flag is set, and they take that arrival from the extracted wires.
    read_spef $flow_dir/5_final.spef
    set ::clock_tree_built 1
    foreach mode $timing_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
        write_sdc $view_dir/bmt_$mode.sdc
        puts "wrote $view_dir/bmt_$mode.sdc"
    }
} elseif {[dict exists $corner_suffix $step]} {
    # Read one corner's libraries, in a session of its own so that no other corner's delay enters its model
    read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $step].lib
    foreach cell $sram_cells {
        read_liberty $kit_dir/sg13g2_sram/lib/${cell}_[dict get $sram_suffix $step].lib
    }
    read_db $flow_dir/5_final.odb

    # Read the functional constraints without the inputs' driving cell
    # No arc of the model may hold the delay of a driver outside the block.
    rename set_driving_cell view_set_driving_cell
    proc set_driving_cell {args} {
        puts "left out: set_driving_cell $args"
    }
    read_sdc constraints/func.sdc
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
    set_propagated_clock [all_clocks]

    # Annotate the hand-off parasitics
    # An extraction in this session would reach the timer only through a SPEF, and without it
    # the model was written with no wire delays.
    read_spef $flow_dir/5_final.spef
    report_checks -path_delay max -group_path_count 1 -format end
    write_timing_model -library_name bmt_$step -cell_name bmt $view_dir/bmt_$step.lib
    puts "wrote $view_dir/bmt_$step.lib"
} else {
    error "VIEW_STEP must be abstract, slow, typ or fast, not $step"
}
