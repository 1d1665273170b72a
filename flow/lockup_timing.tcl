# Shift timing at the scan lock-up latch

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes $::env(CHECK_DB)
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$extract_options
set_mode shift

# Find the latches by their cell
set latches [get_cells -filter "ref_name == $scan_lockup" *]
if {![llength $latches]} {
    puts "FAIL no $scan_lockup on the chains"
    exit 1
}

# Report setup and hold into each latch and out of it, at both corners
set report [open $::env(LOCKUP_REPORT) w]
foreach latch $latches {
    set name [get_full_name $latch]
    foreach scene {shift_slow shift_fast} {
        foreach {direction through} [list into $name/D "out of" $name/Q] {
            foreach check {max min} {
                set paths [find_timing_paths -scene $scene -path_delay $check -through [get_pins $through]]
                if {![llength $paths]} {
                    puts "FAIL $scene: no [expr {$check eq "max" ? "setup" : "hold"}] path $direction $name"
                    continue
                }
                set path [lindex $paths 0]
                set line [format "%-10s %-5s %-7s %s  slack %7.3f ns  %s -> %s" $scene \
                    [expr {$check eq "max" ? "setup" : "hold"}] $direction $name [sta::time_sta_ui [$path slack]] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                puts $line
                puts $report $line
            }
        }
        report_checks -scene $scene -path_delay min_max -through [get_pins $name/Q] -fields {slew capacitance} -digits 3 >> $::env(LOCKUP_REPORT)
        report_checks -scene $scene -path_delay min_max -through [get_pins $name/D] -fields {slew capacitance} -digits 3 >> $::env(LOCKUP_REPORT)
    }
}
close $report
