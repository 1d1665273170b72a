# Port slacks of a view

set side $::env(VIEW_CHECK_SIDE)
set corner $::env(VIEW_CHECK_CORNER)
set out $::env(VIEW_CHECK_OUT)
set flow_dir $::env(FLOW_DIR)
source flow/route_settings.tcl
set_thread_count $thread_count

if {$side eq "flat"} {
    # Load the routed block with this corner's libraries and its extracted wires
    set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach cell $sram_cells {
        read_liberty $kit_dir/sg13g2_sram/lib/${cell}_$sram_suffix.lib
    }
    read_db $flow_dir/5_final.odb
    read_spef $flow_dir/5_final.spef
    source scripts/view_arcs.sdc
} elseif {$side eq "model"} {
    # Link a small top around the block's LEF and Liberty views
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $flow_dir/views/bmt.lef
    read_liberty $::env(VIEW_CHECK_LIB)
    read_verilog $::env(VIEW_CHECK_TOP)
    link_design bmt_top
    set block [get_cells u_bmt]
    puts "linked bmt_top: [get_property $block ref_name] from [get_full_name [get_property $block liberty_cell]], [llength [get_pins u_bmt/*]] pins"
    report_checks -path_delay max -format end
    source scripts/view_arcs.sdc
} else {
    error "VIEW_CHECK_SIDE must be flat or model, not $side"
}

# Report the period that the arcs are timed at
puts "est_clk period [format %.3f [get_property [get_clocks est_clk] period]] ns"

# Write the worst setup and hold slack through each data port
set file [open $out w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set flag -from
    } else {
        set flag -to
    }
    foreach delay {max min} {
        set ends [find_timing_paths $flag $port -path_delay $delay -group_path_count 1]
        if {[llength $ends]} {
            puts $file "$name $direction $delay [get_property [lindex $ends 0] slack]"
        } else {
            puts $file "$name $direction $delay none"
        }
    }
}
close $file
puts "wrote $out"
