# Pin table from a layout's pins

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/pin_table.tcl RELEASE_DEF > flow/pins.tsv"
    exit 2
}
set def_file [lindex $argv 0]

# Port groups and ports in the order of the document Interface
set port_groups {
    clocks {est_clk smp_clk apb_clk scan_clk}
    resets {est_rst_n smp_rst_n apb_rst_n}
    ddc    {ddc_tdata ddc_tvalid}
    acq    {acq_trigger acq_index acq_desc acq_arm acq_holdoff}
    rec    {rec_tdata rec_tvalid rec_tready}
    apb    {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
    scan   {scan_mode scan_en scan_in scan_out}
}
set port_order {}
set group_of [dict create]
dict for {group ports} $port_groups {
    foreach port $ports {
        lappend port_order $port
        dict set group_of $port $group
    }
}

proc split_bit {name} {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}

# Read the signal pins of the DEF
puts stderr "reading the pins of $def_file"
set handle [open $def_file]
set units 1000
set pins [dict create]
set in_pins 0
set name ""
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} continue
    if {[string match "PINS *" $line]} {
        set in_pins 1
        continue
    }
    if {[string match "END PINS*" $line]} break
    if {!$in_pins} continue
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        if {[string match "*+ USE POWER*" $line] || [string match "*+ USE GROUND*" $line]} {
            set name ""
        }
        continue
    }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+)} $line -> layer]} {
        dict set pins $name layer $layer
    } elseif {[regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        dict set pins $name x $x
        dict set pins $name y $y
    }
}
close $handle
puts stderr "[dict size $pins] signal pins in a die of [expr {($die_x1 - $die_x0) / double($units)}] x [expr {($die_y1 - $die_y0) / double($units)}] um"

# Sort each pin onto its edge, with its position along the edge
set edges {left right bottom top}
foreach edge $edges {
    set on_edge($edge) {}
}
dict for {name pin} $pins {
    set x [dict get $pin x]
    set y [dict get $pin y]
    set distance [list left [expr {$x - $die_x0}] right [expr {$die_x1 - $x}] \
        bottom [expr {$y - $die_y0}] top [expr {$die_y1 - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set position [expr {$edge in {left right} ? $y : $x}]
    dict set pins $name edge $edge
    dict set pins $name position $position
    lassign [split_bit $name] base bit
    if {$base ni $port_order} {
        error "port $name is not in the interface order"
    }
    lappend on_edge($edge) [list $name [lsearch -exact $port_order $base] $bit $position]
}

# Report the buses that keep bit order along their edge
set buses [dict create]
dict for {name pin} $pins {
    lassign [split_bit $name] base bit
    if {$bit >= 0} {
        dict lappend buses $base [list $bit [dict get $pin position]]
    }
}
foreach base $port_order {
    if {![dict exists $buses $base]} continue
    set bits [lsort -integer -index 0 [dict get $buses $base]]
    set positions [lmap entry $bits { lindex $entry 1 }]
    set inversions 0
    for {set i 0} {$i < [llength $positions]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $positions]} {incr j} {
            if {[lindex $positions $i] > [lindex $positions $j]} {
                incr inversions
            }
        }
    }
    set pairs [expr {[llength $positions] * ([llength $positions] - 1) / 2}]
    if {$inversions == 0} {
        set verdict "in rising bit order"
    } elseif {$inversions == $pairs} {
        set verdict "in falling bit order"
    } else {
        set verdict "out of order, $inversions of $pairs bit pairs reversed"
    }
    puts stderr [format "bus %-12s %2d bits, %s" $base [llength $positions] $verdict]
}

# Report the groups whose spans overlap along an edge
foreach edge $edges {
    set spans [dict create]
    foreach entry $on_edge($edge) {
        lassign $entry name rank bit position
        set group [dict get $group_of [lindex [split_bit $name] 0]]
        if {![dict exists $spans $group]} {
            dict set spans $group [list $position $position]
        }
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    }
    set groups [dict keys $spans]
    foreach first $groups {
        foreach second [lrange $groups [expr {[lsearch $groups $first] + 1}] end] {
            lassign [dict get $spans $first] low1 high1
            lassign [dict get $spans $second] low2 high2
            if {$low1 < $high2 && $low2 < $high1} {
                puts stderr [format "groups %s and %s interleave on the %s edge between %.2f and %.2f um" $first $second \
                    $edge [expr {max($low1, $low2) / double($units)}] [expr {min($high1, $high2) / double($units)}]]
            }
        }
    }
}

# Place each edge's pins in interface order, bit 0 first, going up or east along the edge
# The positions stay on the layer's tracks, two tracks apart at least, within the stretch
# of the edge that the edge's pins used before. The search keeps as many pins as it can
# where they were, and then moves the others as little as it can.
source flow/settings.tcl
lassign $track_pitch pitch_x pitch_y
set pitch [dict create $pin_layer_vertical [expr {round($pitch_x * $units)}] \
    $pin_layer_horizontal [expr {round($pitch_y * $units)}]]
set min_tracks 2
set keep_weight 100000000
set table {}
foreach edge $edges {
    if {![llength $on_edge($edge)]} continue
    set sorted [lsort -integer -index 2 $on_edge($edge)]
    set sorted [lsort -integer -index 1 $sorted]
    set layers [lsort -unique [lmap entry $sorted { dict get $pins [lindex $entry 0] layer }]]
    if {[llength $layers] != 1} {
        error "pins on the $edge edge use the layers $layers"
    }
    set step [dict get $pitch $layers]
    set olds [lmap entry $sorted { lindex $entry 3 }]
    set low [expr {[tcl::mathfunc::min {*}$olds] / $step}]
    set high [expr {[tcl::mathfunc::max {*}$olds] / $step}]
    foreach old $olds {
        if {$old % $step} {
            error "a pin on the $edge edge lies off the $layers tracks at $old"
        }
    }
    set count [llength $sorted]
    set infinite 1000000000000000
    set back {}
    set previous {}
    for {set i 0} {$i < $count} {incr i} {
        set old [expr {[lindex $olds $i] / $step}]
        set current {}
        set links {}
        set best $infinite
        set best_track -1
        for {set track $low} {$track <= $high} {incr track} {
            set index [expr {$track - $low}]
            if {$i > 0 && $index >= $min_tracks} {
                set reach [expr {$index - $min_tracks}]
                if {[lindex $previous $reach] < $best} {
                    set best [lindex $previous $reach]
                    set best_track [expr {$reach + $low}]
                }
            }
            set cost [expr {$track == $old ? 0 : $keep_weight + abs($track - $old)}]
            if {$i == 0} {
                lappend current $cost
            } else {
                lappend current [expr {$best + $cost}]
            }
            lappend links $best_track
        }
        lappend back $links
        set previous $current
    }
    set best $infinite
    for {set index 0} {$index < [llength $previous]} {incr index} {
        if {[lindex $previous $index] < $best} {
            set best [lindex $previous $index]
            set track [expr {$index + $low}]
        }
    }
    if {$best >= $infinite} {
        error "the $count pins of the $edge edge do not fit between [expr {$low * $step}] and [expr {$high * $step}]"
    }
    set tracks [list $track]
    for {set i [expr {$count - 1}]} {$i > 0} {incr i -1} {
        set track [lindex $back $i [expr {$track - $low}]]
        lappend tracks $track
    }
    set tracks [lreverse $tracks]
    set kept 0
    foreach entry $sorted track $tracks old $olds {
        set position [expr {$track * $step}]
        if {$position == $old} {
            incr kept
        }
        lappend table [list [lindex $entry 0] $edge $layers $position $old]
    }
    puts stderr "$edge edge: $count pins on $layers, $kept kept in place, [expr {$count - $kept}] moved"
}

# Write the table
proc um {value} {
    format %.2f [expr {$value / double($::units)}]
}
puts "# Pin positions of bmt"
puts "# Written by scripts/pin_table.tcl from the pins of release 1.0, the final DEF of the"
puts "# layout of commit dfa1975. Position is the pin centre along its edge in um, y on the"
puts "# left and right edges and x on the bottom edge, and release is where release 1.0 had it."
puts [join {port side layer position release} "\t"]
foreach row $table {
    lassign $row name edge layer position old
    puts [join [list $name $edge $layer [um $position] [um $old]] "\t"]
}
