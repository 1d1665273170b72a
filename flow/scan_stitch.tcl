# Scan chain stitching by location

source flow/settings.tcl
source flow/load.tcl
load_stage $::env(FLOW_DIR)/3_1_place.odb
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# Sort the scan flops by the functional clock that reaches them
set domains {}
foreach clock {est_clk smp_clk apb_clk} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    if {[llength $flops]} {
        dict set domains $clock $flops
    }
    puts "$clock reaches [llength $flops] scan flops"
}

# Count the lead domain's flops on the chains of its host
set groups [dict filter $domains script {clock flops} { expr {$clock ne $scan_lead_domain} }]
set lead_flops {}
if {[dict exists $domains $scan_lead_domain]} {
    set lead_flops [dict get $domains $scan_lead_domain]
    if {![dict exists $groups $scan_lead_host]} {
        error "no $scan_lead_host scan flops to carry the $scan_lead_domain flops"
    }
}
set group_lengths [dict map {clock flops} $groups {
    expr {[llength $flops] + ($clock eq $scan_lead_host ? [llength $lead_flops] : 0)}
}]

# Give every group one chain, then each further chain to the group with the longest chains
set chain_counts [dict map {clock flops} $groups { expr {1} }]
for {set chain [dict size $groups]} {$chain < $scan_chain_count} {incr chain} {
    set longest ""
    set longest_length 0
    dict for {clock length} $group_lengths {
        set mean_length [expr {double($length) / [dict get $chain_counts $clock]}]
        if {$mean_length > $longest_length} {
            set longest $clock
            set longest_length $mean_length
        }
    }
    dict incr chain_counts $longest
}

# Order flops along rows of bands, alternating direction
proc band_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cut each group's order into chains of equal length
# The lead flops come first in the host's order, so they form one segment right after
# the scan input of its first chain and no chain returns to them.
set chains {}
dict for {clock flops} $groups {
    set lead {}
    if {$clock eq $scan_lead_host} {
        set lead [band_order $lead_flops $scan_row_band]
    }
    set ordered [concat $lead [band_order $flops $scan_row_band]]
    set count [dict get $chain_counts $clock]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set lead_count [expr {max(0, min([llength $lead], $last + 1) - $first)}]
        if {$lead_count && $lead_count > $last - $first} {
            error "the $scan_lead_domain flops fill a whole $clock chain"
        }
        lappend chains [list $clock [lrange $ordered $first $last] $lead_count]
    }
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Lock-up latch behind a flop, open while the flop's clock is low
# Its gate joins the flop's clock net, so the tree builder takes it as a sink of that tree.
proc lockup_latch {flop data_net name} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_tie_high] ${name}_tie]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$tie findITerm L_HI] connect [odb::dbNet_create $block ${name}_reset_b]
    [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
    lassign [$flop getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "lock-up latch $name after [$flop getName], gate on [[[$flop findITerm CLK] getNet] getName]"
    return [pin_net [$latch findITerm Q] ${name}_q]
}

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock flops lead_count

    # Connect the chain input
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $previous
    }
    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
        incr position
        if {$position == $lead_count} {
            set previous [lockup_latch $inst $previous "scan_lockup_$index"]
        }
    }

    # Free the chain output from its tie and drive it by a buffer from the last flop
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set readers 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {!$readers} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set pin [$out_port getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED

    set domain_text $clock
    if {$lead_count} {
        set domain_text "$scan_lead_domain ($lead_count flops), lock-up latch, $clock"
    }
    puts $report [format "%d %s %d %d %s %s" $index $clock [llength $flops] $lead_count \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "chain $index on $domain_text holds [llength $flops] flops"
    incr index
}
close $report

# Report the length rule, which the floorplan check holds
set lengths [lmap entry $chains { llength [lindex $entry 1] }]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "longest chain %d flops, %.1f%% above the mean of %.1f" $longest [expr {100 * ($longest / $mean - 1)}] $mean]
if {$longest > (1 + $scan_chain_excess) * $mean} {
    puts "warning: the longest scan chain is over [expr {100 * $scan_chain_excess}]% above the mean"
}

write_stage 3_2_scan
write_verilog $::env(FLOW_DIR)/3_2_scan.v
