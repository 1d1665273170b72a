# Clock tree insertion and skew of bmt

source flow/route_settings.tcl
source flow/scenes.tcl
set db_file $::env(CHECK_DB)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $insertion_limit}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $skew_limit}]

# Load the layout at the slow corner, every mode with its tree propagated
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $timing_modes {
    define_scene $mode -mode $mode -liberty $slow_libs
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_thread_count $thread_count
source $route_hooks
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules {*}$extract_options
puts "checking the clock trees of $db_file at the slow corner"

# Sort the sinks into domains by the clock that reaches them in the functional mode
# Registers behind a clock gate count too, and SRAM clock pins are sinks like any register.
set sinks [all_registers -clock_pins -edge_triggered]
set domain_of {}
foreach pin $sinks {
    dict for {clock latency} [pin_latencies $pin func] {
        if {$clock in {est_clk smp_clk}} {
            dict set domain_of [get_full_name $pin] $clock
        }
    }
}
puts "[dict size $domain_of] sinks in the est_clk and smp_clk domains"

# Measure each tree in every mode
# Skew compares the late latencies of the sinks that one clock reaches within one domain.
set block [ord::get_db_block]
set failures 0
set spans {}
foreach mode $timing_modes {
    set groups {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {![dict exists $domain_of $name]} continue
        set kind registers
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            set kind SRAMs
        }
        dict for {clock latency} [pin_latencies $pin $mode] {
            dict lappend groups "[dict get $domain_of $name] $clock" $latency
            dict lappend spans "$mode [dict get $domain_of $name] $clock $kind" $latency
        }
    }
    if {![dict size $groups]} {
        puts "FAIL $mode: no clock reaches the est_clk and smp_clk domains"
        incr failures
        continue
    }
    dict for {group latencies} $groups {
        lassign $group domain clock
        set insertion [tcl::mathfunc::max {*}$latencies]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
        set verdict PASS
        if {$insertion > $insertion_limit || $skew > $skew_limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%s %-8s %-9s domain on %-8s insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d sinks" \
            $verdict $mode $domain $clock $insertion $insertion_limit $skew $skew_limit [llength $latencies]]
        foreach kind {registers SRAMs} {
            if {[dict exists $spans "$mode $domain $clock $kind"]} {
                set span [dict get $spans "$mode $domain $clock $kind"]
                puts [format "     %-8s %-9s %-9s from %.3f to %.3f ns at %d pins" $mode $domain $kind \
                    [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span] [llength $span]]
            }
        }
    }
}

if {$failures} {
    puts "FAIL clock trees: $failures figures over their limits"
    exit 1
}
puts "PASS clock trees: every figure within its limit"
