# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Place a macro by its lower left corner, snapped down onto the site and row grid
proc place_on_grid {name x y orientation} {
    set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height) * $::row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set halo [dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "placed %s at %.2f %.2f %s" $name $x $y $orientation]
    return $y
}

# Capture buffers along the north edge: cb0 and cb1 on top with pins down, cb2 and cb3
# mirrored below with pins up, so that both ports face one channel. The wires into the
# channel need room: the write bus comes in past the west column, and the read channel of
# each bank and the logic to the south pass between the columns. A wider gap between the
# columns pushes the east column toward the SRAM column and crowds the die margin there.
lassign $capture_buffers cb0 cb1 cb2 cb3
lassign [macro_size $cb0] capture_width capture_height
set upper_y [expr {$core_top - $capture_height}]
set lower_y [expr {$upper_y - $capture_channel - $capture_height}]
set first_x [expr {$core_left + $capture_edge_gap}]
set second_x [expr {$first_x + $capture_width + $capture_gap}]
place_on_grid $cb0 $first_x $upper_y R0
place_on_grid $cb1 $second_x $upper_y R0
set capture_bottom [place_on_grid $cb2 $first_x $lower_y MX]
place_on_grid $cb3 $second_x $lower_y MX

# Column of facing pairs in the north-east corner, channels open to the west
set pair_top $core_top
foreach pair $column_pairs {
    lassign $pair upper lower
    lassign [macro_size $upper] column_width pair_height
    set column_x [expr {$core_right - $column_width}]
    set upper_y [expr {$pair_top - $pair_height}]
    set lower_y [expr {$upper_y - $column_channel - $pair_height}]
    place_on_grid $upper $column_x $upper_y R0
    set pair_bottom [place_on_grid $lower $column_x $lower_y MX]
    set pair_top [expr {$pair_bottom - $macro_halo}]
}
set column_bottom $pair_bottom

# Keep a band west of the column free of cells
# The nets into the column's channels run north and south along its west edge, and the
# global route overflowed there by a track on three gcell edges beside the halo.
set band_right [expr {$column_x - $macro_halo}]
odb::dbBlockage_create $block [dbu [expr {$band_right - $column_west_band}]] [dbu [expr {$column_bottom - $macro_halo}]] \
    [dbu $band_right] [dbu $core_top]

# Keep rows out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Stop on an illegal macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "macro [$inst getName] is placed [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "placed [llength $macros] macros"
