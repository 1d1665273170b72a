# Scenes of every mode and corner

# Load a stage with both corners in every mode
proc load_scenes {db_file} {
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
    read_db $db_file

    # Read the constraints, with port budgets at the mean arrival once the tree stands
    foreach mode $::timing_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $::timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode $::timing_modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $::timing_modes 0]
    source $::wire_rc_file
    set_thread_count $::thread_count
    source $::layout_hooks
    source $::route_hooks
    puts "loaded $db_file with [llength [[ord::get_db_block] getInsts]] instances"
}

# Print setup and hold of every scene
proc report_scenes {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts [format "%s %-14s setup wns %8.3f tns %9.3f  hold wns %8.3f tns %9.3f" $stage $name \
            [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
            [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    }
}

# Count the markers of a router report
proc count_markers {report_file} {
    set count 0
    set report [open $report_file]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Find the late latency of each clock at a pin
proc pin_latencies {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
            if {[string is double -strict $rise_late]} {
                dict set found $clock $rise_late
            } elseif {[string is double -strict $fall_late]} {
                dict set found $clock $fall_late
            }
        }
    }
    return $found
}
