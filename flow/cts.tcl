# Clock tree of bmt

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl
load_scenes $::env(FLOW_DIR)/3_3_detail.odb
estimate_parasitics -placement

# Build the trees of every clock through the controllers and the APB mux
# Non-default rules stay off, because repair behind a ruled tree stops on ODB-0445.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -apply_ndr none {*}$cts_options

# Delay the SRAM clock pins to the mean arrival at the registers of their clock
# The tree builder drives the macros from short branches of their own, which clocked them
# up to 0.26 ns before the registers' mean at the slow corner.
estimate_parasitics -placement
set block [ord::get_db_block]
set registers {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $pin
        continue
    }
    dict for {clock latency} [pin_latencies $pin func_slow] {
        dict lappend registers $clock $latency
    }
}
foreach pin $macro_pins {
    set name [get_full_name $pin]
    for {set step 0} {$step < $macro_delay_steps} {incr step} {
        set latencies [pin_latencies $pin func_slow]
        if {![dict size $latencies]} {
            break
        }
        lassign [dict keys $latencies] clock
        set arrivals [dict get $registers $clock]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {$mean - [dict get $latencies $clock]}]
        if {$early < $macro_delay_tolerance} {
            break
        }
        set inst [$block findInst [get_full_name [$pin instance]]]
        set location [[$inst findITerm [get_name $pin]] getBBox]
        insert_buffer -load_pins [list $name] -buffer_cell $macro_delay_cell \
            -location [list [microns [$location xCenter]] [microns [$location yCenter]]] \
            -buffer_name [string map {. _ / _} $name]_delay -net_name [string map {. _ / _} $name]_delayed
        estimate_parasitics -placement
    }
    set latencies [pin_latencies $pin func_slow]
    puts [format "%s at %s ns after %d delay cells" $name [dict values $latencies] $step]
}
detailed_placement
check_placement

# Connect the supplies of the tree cells
global_connect

# Report the trees on the estimate
estimate_parasitics -placement
report_clock_skew -digits 3
report_scenes cts
write_stage 4_1_cts
