# Clock arrivals for chip balancing

source flow/route_settings.tcl
source flow/scenes.tcl
set db_file $::env(CHECK_DB)

# Load the layout at the slow and fast corners, every mode with its tree propagated
set ::clock_tree_built 1
load_scenes $db_file
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$extract_options
puts "measuring the clock arrivals of $db_file"

# Read the early and late arrival of each clock's rising edge at a pin
proc pin_arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f } $line -> clock early late]} {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set found $clock [list $early $late]
            }
        }
    }
    return $found
}

# Sort the sinks into trees by the clock that reaches them in the functional mode
# Clock gates and the OCCs' gates drive clocks themselves, so they are no sinks.
set block [ord::get_db_block]
set registers {}
set srams {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} continue
    set clocks [dict keys [pin_arrivals $pin func_slow]]
    if {[llength $clocks] != 1} continue
    set tree [lindex $clocks 0]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend srams $tree $pin
    } else {
        dict lappend registers $tree $pin
    }
}
dict for {tree pins} $registers {
    puts "tree $tree: [llength $pins] registers"
}

# Report each tree's registers and SRAM clock pins in every mode and corner
# An arrival is the midpoint of the early and late one, as the port budgets take it,
# and the spread is the late arrivals' range, as the skew limit takes it.
set failures 0
set clock_arrivals {}
foreach mode $timing_modes {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        dict for {tree pins} $registers {
            set arrivals {}
            set lates {}
            foreach pin $pins {
                dict for {clock times} [pin_arrivals $pin $scene] {
                    lassign $times early late
                    dict lappend arrivals $clock [expr {($early + $late) / 2}]
                    dict lappend lates $clock $late
                    dict lappend clock_arrivals [list $mode $corner $clock] [expr {($early + $late) / 2}]
                }
            }
            if {![dict size $arrivals]} {
                puts "FAIL $mode $corner: no clock reaches the $tree tree"
                incr failures
                continue
            }
            dict for {clock values} $arrivals {
                set late [dict get $lates $clock]
                puts [format "arrival %-8s %-5s %-9s tree on %-9s %5d registers  min %.3f  mean %.3f  max %.3f ns  late spread %.3f ns" \
                    $mode $corner $tree $clock [llength $values] [tcl::mathfunc::min {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
                    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
            }
            if {![dict exists $srams $tree]} continue
            set values {}
            foreach pin [dict get $srams $tree] {
                dict for {clock times} [pin_arrivals $pin $scene] {
                    lassign $times early late
                    lappend values [expr {($early + $late) / 2}]
                }
            }
            if {[llength $values]} {
                puts [format "arrival %-8s %-5s %-9s SRAM clock pins %5d pins       min %.3f              max %.3f ns" \
                    $mode $corner $tree [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
        }
    }
}

# Report the mean arrival of each clock over every register that it reaches
# The constraints refer the ports of each clock to this mean, so in shift it spans all three trees.
dict for {key values} $clock_arrivals {
    lassign $key mode corner clock
    puts [format "reference %-8s %-5s %-9s mean %.3f ns over %d registers" $mode $corner $clock \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

if {$failures} {
    puts "FAIL clock arrivals: $failures trees without a clock"
    exit 1
}
puts "PASS clock arrivals: every tree measured in every mode and corner"
