# Pin placement from the pin table

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_width [microns [[$block getDieArea] dx]]
set pin_table [read_pin_table]

# Keep the pins clear of the die's corners, and the west and east pins clear of the macros in the north
set corner_gap 20.0
set side_region [dict create \
    left [list [expr {max($core_bottom, $corner_gap)}] [expr {$capture_bottom - $macro_halo}]] \
    right [list [expr {max($core_bottom, $corner_gap)}] [expr {$column_bottom - $macro_halo}]] \
    bottom [list $corner_gap [expr {$die_width - $corner_gap}]]]
set side_layer [dict create left $pin_layer_horizontal right $pin_layer_horizontal bottom $pin_layer_vertical]

# Stop on a port without a row
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_table [$bterm getName]]} {
        error "port [$bterm getName] has no row in the pin table"
    }
}

# Stop on a row off its port's side, layer, region or tracks
set pin_width 0.20
set pin_depth 0.72
dict for {name row} $pin_table {
    lassign $row side layer position
    if {[$block findBTerm $name] eq "NULL"} {
        error "the pin table names $name, which is not a port"
    }
    set wanted ""
    dict for {pin_side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $pin_side
            }
        }
    }
    if {$side ne $wanted} {
        error "the pin table puts $name on the $side edge, not the $wanted edge"
    }
    if {$layer ne [dict get $side_layer $side]} {
        error "the pin table puts $name on $layer, not [dict get $side_layer $side]"
    }
    lassign [dict get $side_region $side] low high
    if {$position - $pin_width / 2 < $low || $position + $pin_width / 2 > $high} {
        error [format "the pin table puts %s at %s um, outside %.2f to %.2f um on the %s edge" $name $position $low $high $side]
    }
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$side eq "bottom" ? [$grid getGridX] : [$grid getGridY]}]
    if {[dbu $position] ni $tracks} {
        error "the pin table puts $name at $position um, off the tracks of $layer"
    }
}

# Place every pin, its shape reaching into the die from the edge
dict for {name row} $pin_table {
    lassign $row side layer position
    switch $side {
        left {
            set location [list [expr {$pin_depth / 2}] $position]
            set size [list $pin_depth $pin_width]
        }
        right {
            set location [list [format %.3f [expr {$die_width - $pin_depth / 2}]] $position]
            set size [list $pin_depth $pin_width]
        }
        bottom {
            set location [list $position [expr {$pin_depth / 2}]]
            set size [list $pin_width $pin_depth]
        }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
dict for {side region} $side_region {
    set count [llength [lsearch -all -index 0 [dict values $pin_table] $side]]
    puts [format "%d pins on the %s edge, within %.2f to %.2f um" $count $side {*}$region]
}
