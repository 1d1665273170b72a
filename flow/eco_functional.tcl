# Functional ECO of bmt on the routed database

source flow/route_settings.tcl
source flow/load.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes $::env(ECO_SOURCE)
set flow_dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set rules $platform_dir/IHP_rcx_patterns.rules
set prefix eco_

# Time the frozen layout
extract_parasitics -ext_model_file $rules {*}$extract_options
report_scenes frozen

# Note every start cell's master and place
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $states
}

proc changed_cells {states} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name]
            || [dict get $states $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
            dict set changed $name $inst
        }
    }
    return $changed
}
set start_states [cell_states]

# Find instances and ports by their plain names
proc plain {name} {
    string map {\\ {}} $name
}
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [plain [$bterm getName]] $bterm
}

proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "ECO patch names instance $name, which the layout lacks"
    }
    dict get $::instances $name
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO patch names pin $pin of $name, which its cell lacks"
    }
    return $iterm
}

# Mark a net for new wires
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# Read the patch
set patch_file $::env(ECO_PATCH)
set patch [open $patch_file]
set lines [split [string trim [read $patch]] \n]
close $patch
puts "eco: read [llength $lines] lines of $patch_file"

# Take the fill out and start an incremental global route
remove_fillers
set_routing_layers -signal [join $routing_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Create the new nets and cells
set new_nets {}
set new_cells {}
set db [ord::get_db]
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            dict set new_nets [lindex $fields 1] [odb::dbNet_create $block [lindex $fields 1]]
        }
        gate {
            lassign $fields - name cell
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "ECO patch asks for cell $cell, which the libraries lack"
            }
            set inst [odb::dbInst_create $block $master $name]
            dict set new_cells $name $inst
            dict set instances $name $inst
        }
    }
}

# Find the net of a patch reference
proc reference_net {fields} {
    switch [lindex $fields 0] {
        net {
            return [dict get $::new_nets [lindex $fields 1]]
        }
        port {
            return [[dict get $::ports [lindex $fields 1]] getNet]
        }
        pin {
            set net [[find_iterm [lindex $fields 1] [lindex $fields 2]] getNet]
            if {$net eq "NULL"} {
                error "ECO patch reads [lindex $fields 1]/[lindex $fields 2], which drives no net"
            }
            return $net
        }
    }
    error "ECO patch has an unknown reference: $fields"
}

# Connect the new cells, then move the register inputs and the gate pins onto the new logic
set moved_pins 0
set released {}
foreach line $lines {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind ni {pin endpoint rewire}} {
        continue
    }
    set net [reference_net [lrange $fields 3 end]]
    set iterm [find_iterm [lindex $fields 1] [lindex $fields 2]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend released $old
    }
    $iterm connect $net
    touch $net
    if {$kind ne "pin"} {
        incr moved_pins
    }
}
puts "eco: [dict size $new_cells] cells and [dict size $new_nets] nets added, $moved_pins pins moved"

# Remove the logic that now drives nothing, from the released nets back
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set gone {}
set pending $released
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $gone $net] || [loads $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $new_cells [$inst getName]]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && $input ne $net && [$input getSigType] ni {POWER GROUND}} {
                touch $input
                lappend pending $input
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        dict set gone $net 1
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $removed] cells removed"
foreach item $removed {
    puts "eco: removed $item"
}

# Name the removed cells for the frozen placement check of sign-off
set except_file $flow_dir/frozen_except.toml
set except [open $except_file w]
puts $except "# Cells of the frozen layout that flow/eco_functional.tcl removed"
puts $except "\[frozen\]"
puts $except "except = \[[join [lmap item $removed { format {"%s"} [plain [lindex $item 0]] }] {, }]\]"
puts $except "reason = \"gates of the old cones of the registers with new logic, which drive nothing once\
    these registers read the new cells\""
close $except
puts "eco: removed cells listed in $except_file"

# Place each new cell at the middle of the cells and pins that its nets reach
proc net_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $skip && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $new_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend points {*}[net_points $net $inst]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setOrient R0
        $inst setPlacementStatus PLACED
    }
}

# Legalize only the new cells; every start cell is locked where it stands
proc place_new_cells {movable} {
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $movable [$inst getName]]} {
            dict set held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# Give the cells that repairs add the prefix of the patch's cells
proc name_new_cells {} {
    dict for {name inst} [changed_cells $::start_states] {
        if {![dict exists $::start_states $name] && ![string match ${::prefix}* $name]} {
            $inst rename ${::prefix}$name
        }
    }
}

# Keep the repairs off the start cells, which may then only gain buffers on their nets
# A start cell sized up in place can overlap its neighbour, and the legalizer then moves it.
proc hold_start_cells {hold} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_states [$inst getName]] && ![dict exists $::already_held [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}
set already_held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set already_held [$inst getName] 1
    }
}

# Buffer the nets that the new loads take past their limits, then legalize what is new
set repair_states [cell_states]
hold_start_cells 1
repair_design {*}$repair_design_options
hold_start_cells 0
dict for {name inst} [changed_cells $repair_states] {
    puts "eco: repair_design changed $name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
place_new_cells [changed_cells $start_states]
check_placement
name_new_cells
dict for {name inst} [changed_cells $start_states] {
    set box [$inst getBBox]
    puts "eco: placed $name [[$inst getMaster] getName] at [microns [$box xMin]] [microns [$box yMin]]"
}

# Route the touched nets again
proc reroute {nets stage} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set drc_report $::flow_dir/reports/${stage}_drc.rpt
    detailed_route -top_routing_layer [lindex $::routing_layers end] -output_drc $drc_report -verbose 1
    set violations [count_markers $drc_report]
    puts "eco: router violations after $stage: $violations"
    return $violations
}

set rerouted [dict keys $touched]
puts "eco: wires removed from [llength $rerouted] nets"
set violations [reroute [dict values $touched] 4_5_eco]

# Repair any path that the patch made too slow or too fast, then route what the repair touched
extract_parasitics -ext_model_file $rules {*}$extract_options
report_scenes patched
set worst_setup 1e9
set worst_hold 1e9
foreach scene [sta::scenes] {
    set worst_setup [expr {min($worst_setup, [worst_slack -max -scene [$scene name]])}]
    set worst_hold [expr {min($worst_hold, [worst_slack -min -scene [$scene name]])}]
}
if {$worst_setup < 0 || $worst_hold < 0} {
    puts "eco: repair, worst setup $worst_setup ns and hold $worst_hold ns"
    set repair_states [cell_states]
    global_route -start_incremental
    hold_start_cells 1
    if {$worst_setup < 0} {
        repair_timing -setup -skip_cell_moves
    }
    if {$worst_hold < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    hold_start_cells 0
    set changed [changed_cells $repair_states]
    place_new_cells [changed_cells $start_states]
    name_new_cells
    set repaired {}
    dict for {name inst} $changed {
        puts "eco: repair changed $name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set repaired [$net getName] $net
                dict set touched [$net getName] $net
            }
        }
    }
    set violations [reroute [dict values $repaired] 4_5_eco_repair]
    extract_parasitics -ext_model_file $rules {*}$extract_options
    report_scenes repaired
}

# Protect rerouted nets against antenna faults
set antenna_report $flow_dir/reports/4_5_eco_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
if {$antenna_nets > 0} {
    puts "eco: $antenna_nets antenna nets, repairing"
    set before [llength [$block getInsts]]
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $antenna_cell && [$inst getPlacementStatus] ne "LOCKED"} {
            dict set diodes [$inst getName] $inst
        }
    }
    place_new_cells [changed_cells $start_states]
    name_new_cells
    set repaired {}
    dict for {name inst} $diodes {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set repaired [$net getName] $net
                dict set touched [$net getName] $net
            }
        }
    }
    set violations [reroute [dict values $repaired] 4_5_eco_antenna]
    set antenna_nets [check_antennas -report_file $antenna_report]
}
puts "eco: antenna nets: $antenna_nets"

# Fill the rows again and connect the supplies
filler_placement $fill_cells
check_placement
global_connect
write_stage 4_5_eco

# Report the changed design
extract_parasitics -ext_model_file $rules {*}$extract_options
report_scenes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set added 0
set resized 0
dict for {name inst} [changed_cells $start_states] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    if {![dict exists $start_states $name]} {
        incr added
    } elseif {[lindex [dict get $start_states $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved_pins pins moved,\
      [dict size $touched] nets rerouted, $violations router violations, $antenna_nets antenna nets"
