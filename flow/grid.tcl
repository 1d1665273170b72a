# Power grid

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 stripes, with via stacks at every crossing
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# SRAM grids: Metal5 stripes across the Metal4 supply pins, joined to the TopMetal1 stripes
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_strap_layer $strap_layer]

pdngen

# Stop on a supply that is left open
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are open"
}

# Hold Metal5 over the SRAMs to a fifth of its tracks
set metal5 [[ord::get_db_tech] findLayer $macro_strap_layer]
set blocked_tracks [expr {2 * ceil(($macro_strap_width + 2 * [microns [$metal5 getSpacing]]) / [lindex $track_pitch 1])}]
set track_share [expr {$blocked_tracks * [lindex $track_pitch 1] / $macro_strap_pitch}]
puts [format "Metal5 stripes take %.1f%% of the tracks over the SRAMs" [expr {100 * $track_share}]]
if {$track_share > $macro_strap_track_share} {
    error "Metal5 stripes take more than [expr {100 * $macro_strap_track_share}]% of the tracks over the SRAMs"
}
