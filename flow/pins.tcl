# Pin placement by side

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Keep the west and east pins clear of the macros in the north
set side_region [dict create \
    left [format "left:%.2f-%.2f" $core_bottom [expr {$capture_bottom - $macro_halo}]] \
    right [format "right:%.2f-%.2f" $core_bottom [expr {$column_bottom - $macro_halo}]] \
    bottom "bottom:*"]

# Stop on a port without a side
set sided [ports_matching [concat {*}[dict values $pin_sides]]]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] ni $sided} {
        error "port [$bterm getName] has no side"
    }
}

dict for {side patterns} $pin_sides {
    set names [ports_matching $patterns]
    set_io_pin_constraint -pin_names $names -region [dict get $side_region $side]
    puts "[llength $names] pins on the [dict get $side_region $side] edge"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
