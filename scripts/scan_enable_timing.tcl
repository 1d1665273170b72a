# Shift timing of scan_en

source flow/route_settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes $::env(CHECK_DB)
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$extract_options
set_mode shift
puts "measuring scan_en in shift on $::env(CHECK_DB)"

# Sort the pins that scan_en reaches
set classes [dict create \
    "scan flop enables" [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == SCE"] \
    "OCC scan gates" [get_pins {u_occ_est.u_shift_gate.u_icg/GATE u_occ_smp.u_shift_gate.u_icg/GATE}] \
    "OCC recording flops" [get_pins -of_objects [get_cells {u_occ_est.shift_done_q* u_occ_smp.shift_done_q*}] -filter "name == D"] \
    "clock gate test enables" [get_pins -of_objects [get_cells {u_gate_*.u_icg}] -filter "name == SCE"]]

# Read the time at which a path's input delay puts scan_en at the pin
proc input_time {scene check} {
    with_output_to_variable text [list report_checks -scene $scene -path_delay $check -from [get_ports scan_en] -digits 4]
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+input external delay} $line -> delay time]} {
            return $time
        }
    }
    error "no input delay of scan_en in the $check report of $scene"
}

# Report the worst setup and hold into each group at both corners
set failures 0
set report [open $::env(SCAN_ENABLE_REPORT) w]
foreach scene {shift_slow shift_fast} {
    dict for {name pins} $classes {
        if {![llength $pins]} {
            puts "FAIL no $name in the netlist"
            incr failures
            continue
        }
        foreach check {max min} {
            set paths [find_timing_paths -scene $scene -path_delay $check -from [get_ports scan_en] -to $pins]
            if {![llength $paths]} {
                puts "FAIL $scene: no [expr {$check eq "max" ? "setup" : "hold"}] path from scan_en to the $name"
                incr failures
                continue
            }
            set path [lindex $paths 0]
            set line [format "%-10s %-5s %-24s %5d pins  slack %7.3f ns  at %s" $scene \
                [expr {$check eq "max" ? "setup" : "hold"}] $name [llength $pins] \
                [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
            puts $line
            puts $report $line
        }
    }

    # Place the budget at the pin: the early input time of the hold paths, the late one of setup
    set first [input_time $scene min]
    set last [input_time $scene max]
    set line [format "%-10s window at the pin from %.3f to %.3f ns after the scan_clk rise" $scene $first $last]
    puts $line
    puts $report $line
}
close $report
if {$failures} {
    exit 1
}
