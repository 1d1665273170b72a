# Floorplan of bmt

source flow/settings.tcl
source flow/load.tcl
set flow_dir $::env(FLOW_DIR)

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $flow_dir/1_synth.v
link_design bmt
read_sdc constraints/func.sdc
source $wire_rc_file
set_thread_count $thread_count
source $layout_hooks

# Add up cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Place the frozen outline, with the core on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error "the core size $core_size is not on whole sites and rows"
    }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the starting utilization, which the floorplan check holds at its target
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, aspect %.3f" $die_width $die_height \
    [expr {$die_width * $die_height}] $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "starting utilization %.2f%%, target %.1f%%" $utilization $core_utilization]

# Lay the routing tracks on the cells' grid
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $routing_layers -]

source flow/macros.tcl
source flow/pins.tcl
write_stage 2_1_floorplan

source flow/scan_swap.tcl
source flow/grid.tcl
write_stage 2_floorplan
