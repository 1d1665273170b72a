# Floorplan and scan check

source flow/settings.tcl
source flow/load.tcl
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc pass {text} {
    puts "ok   $text"
}

# Report a miss that signoff/pending lists as open, or fail on it
proc miss {key text} {
    set listed 0
    if {[file exists signoff/pending]} {
        set handle [open signoff/pending]
        foreach line [split [read $handle] "\n"] {
            if {[lindex $line 0] eq $key} {
                set listed 1
            }
        }
        close $handle
    }
    if {$listed} {
        puts "OPEN $text (listed as $key in signoff/pending)"
    } else {
        fail $text
    }
}

# Read the design to check
read_libraries
read_db $::env(CHECK_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]
puts "checking $::env(CHECK_DB) against the floorplan $::env(FLOORPLAN_DEF)"

proc area_of {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

# Utilization at the floorplan, from the components of its DEF, before scan and repair
set file [open $::env(FLOORPLAN_DEF)]
set in_components 0
set used 0.0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $file
set utilization [expr {100.0 * $used / [area_of [$block getCoreArea]]}]
if {abs($utilization - $core_utilization) > $core_utilization_margin} {
    miss floorplan_utilization [format "utilization at the floorplan is %.2f%%, not %.1f%% within %.1f point" \
        $utilization $core_utilization $core_utilization_margin]
} else {
    pass [format "utilization at the floorplan %.2f%%" $utilization]
}

# Outline against the frozen core and the locked die area
set handle [open signoff/bmt.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_limit]} {
    fail "no die_area_um2 goal in signoff/bmt.limits.toml"
    set die_limit 0
}
set die [$block getDieArea]
set die_area [area_of $die]
if {$die_area > $die_limit} {
    fail [format "die area %.0f um2 is above the locked goal of %.0f um2" $die_area $die_limit]
} else {
    pass [format "die area %.0f um2 within the locked goal of %.0f um2" $die_area $die_limit]
}
set core [$block getCoreArea]
lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
set outline [list [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]]]
set frozen [list $core_width $core_height [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set moved 0
foreach built $outline wanted $frozen {
    if {abs($built - $wanted) > 0.005} {
        set moved 1
    }
}
if {$moved} {
    fail [format "core %.2f x %.2f um in a die of %.2f x %.2f um is not the frozen outline (core %.2f x %.2f, die %.2f x %.2f)" {*}$outline {*}$frozen]
} else {
    pass [format "frozen outline, core %.2f x %.2f um in a die of %.2f x %.2f um" {*}$outline]
}

# Aspect of the core
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.02} {
    fail [format "core aspect is %.3f, not %.2f wide over high" $aspect $core_aspect]
} else {
    pass [format "core %.1f x %.1f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
}

# Macro keep-outs and orientations
set macro_count 0
set macro_failures $failures
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo || [microns [$halo yMin]] < $macro_halo
        || [microns [$halo xMax]] < $macro_halo || [microns [$halo yMax]] < $macro_halo} {
        fail "macro $name lacks its keep-out of $macro_halo um"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is placed [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
}
if {$failures == $macro_failures} {
    pass "$macro_count macros with keep-outs, fixed in R0 or MX"
}

# Pins on their sides
set die [$block getDieArea]
set wrong_side 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set distance [dict create \
        left [expr {[$box xMin] - [$die xMin]}] \
        right [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set wanted ""
    dict for {pin_side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $pin_side
            }
        }
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not the $wanted edge"
        incr wrong_side
    }
}
if {!$wrong_side} {
    pass "[llength [$block getBTerms]] pins on their sides"
}

# Pin positions and layers against the pin table
set pin_table [read_pin_table]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_table $name]} {
        fail "pin $name has no row in the pin table"
        incr misplaced
        continue
    }
    lassign [dict get $pin_table $name] side layer position
    set layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] {
        lmap box [$bpin getBoxes] { [$box getTechLayer] getName }
    }]]]
    if {$layers ne $layer} {
        fail "pin $name is on '$layers', not $layer as in the pin table"
        incr misplaced
    }
    set box [$bterm getBBox]
    if {$side eq "bottom"} {
        set axis x
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
        set axis y
        set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {abs($along - [dbu $position]) > 1} {
        fail [format "pin %s is at %s = %.3f um on the %s edge, not %.2f um as in the pin table" \
            $name $axis [microns $along] $side $position]
        incr misplaced
    }
}
dict for {name row} $pin_table {
    if {[$block findBTerm $name] eq "NULL"} {
        fail "the pin table names $name, which is not a port"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "[dict size $pin_table] pins at their positions and layers of the pin table"
}

# Routing layers
set top_layer [lindex $routing_layers end]
set tech [ord::get_db_tech]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $top_layer] getRoutingLevel] > $metal5} {
    fail "signals may route on $top_layer, above Metal5"
}
set max_level [$block getMaxRoutingLayer]
if {$max_level > $metal5} {
    fail "the design allows signal routing up to level $max_level, above Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $metal5} {
            fail "net [$net getName] routes above Metal5"
            break
        }
    }
}
pass "signal routing ends at $top_layer"

# Domain of every scan flop
set scan_masters [dict values $scan_twins]
set domain_of [dict create]
foreach clock {est_clk smp_clk apb_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend scan_flops [$inst getName]
    }
}

# Chain links reached from a net through buffers and inverters: scan flops, latches and ports
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop [$inst getName]]
        } elseif {$master eq $::scan_lockup && $pin eq "D"} {
            lappend found [list latch [$inst getName]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

# Check a lock-up latch: its gate on the lead domain's clock, its reset tied high
proc check_latch {index name} {
    set inst [[ord::get_db_block] findInst $name]
    set clocks [lsort -unique [lmap clock [get_property [get_pins $name/GATE_N] clocks] { get_name $clock }]]
    if {$clocks ne $::scan_lead_domain} {
        fail "chain $index: the lock-up latch $name is gated by '$clocks', not $::scan_lead_domain"
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    set tied 0
    if {$reset_net ne "NULL"} {
        foreach iterm [$reset_net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::scan_tie_high} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        fail "chain $index: the reset of the lock-up latch $name is not tied high"
    }
    return $clocks
}

# Trace every chain from its input
set chained {}
set lengths {}
set crossings {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set links {}
    set end ""
    while {$net ne "NULL"} {
        set found [scan_loads $net]
        set loads [lsearch -all -inline -not -index 0 $found port]
        if {[llength $loads] > 1} {
            fail "chain $index forks after [llength $links] links into [llength $loads] scan inputs"
            break
        }
        if {[llength $loads] == 0} {
            set end [lindex [lsearch -inline -index 0 $found port] 1]
            break
        }
        if {[lindex $loads 0] in $links} {
            fail "chain $index loops at [lindex $loads 0 1]"
            break
        }
        lappend links [lindex $loads 0]
        set net [[[$block findInst [lindex $loads 0 1]] findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index does not end at scan_out\[$index\] (it ends at '$end')"
    }
    set flops [lmap link [lsearch -all -inline -index 0 $links flop] { lindex $link 1 }]
    if {![llength $flops]} {
        fail "chain $index holds no flop"
        continue
    }

    # Walk the chain's domains and note every change of clock tree, with the latch ahead of it
    set segments {}
    set domain ""
    set latch ""
    set count 0
    foreach link $links {
        lassign $link kind name
        if {$kind eq "latch"} {
            if {$latch ne ""} {
                fail "chain $index holds two lock-up latches in a row, $latch and $name"
            }
            set latch $name
            continue
        }
        set next [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
        if {$next eq "none"} {
            fail "chain $index holds $name, which no functional clock reaches"
        }
        if {$domain ne "" && $next ne $domain} {
            lappend crossings [list $index $domain $next $count $latch]
        } elseif {$latch ne ""} {
            fail "chain $index holds the lock-up latch $latch inside one domain, after $count flops"
        }
        if {$next ne $domain} {
            lappend segments [list $next 0]
            set domain $next
        }
        lset segments end 1 [expr {[lindex $segments end 1] + 1}]
        set latch ""
        incr count
    }
    if {$latch ne ""} {
        fail "chain $index ends on the lock-up latch $latch"
    }
    foreach name $flops {
        foreach pattern $scan_skip {
            if {[string match $pattern $name]} {
                fail "chain $index holds $name, which must stay off every chain"
            }
        }
    }
    if {[string match {*stage1_q*} [lindex $flops end]]} {
        fail "chain $index ends on the synchronizer stage [lindex $flops end]"
    }
    lappend chained {*}$flops
    lappend lengths [llength $flops]
    puts "     chain $index: [llength $flops] flops, [join [lmap segment $segments { join $segment " " }] {, then }]"
}

# One crossing between trees, lead domain to its host, through a lock-up latch
set good_crossings 0
foreach crossing $crossings {
    lassign $crossing index from to count latch
    if {$from ne $scan_lead_domain || $to ne $scan_lead_host} {
        fail "chain $index crosses from $from to $to after $count flops"
    } elseif {$latch eq ""} {
        fail "chain $index crosses from $from to $to after $count flops without a lock-up latch"
    } else {
        check_latch $index $latch
        incr good_crossings
        puts "     crossing: chain $index, $from to $to after $count flops, through $latch ([[[$block findInst $latch] getMaster] getName]) gated by $from"
    }
}
set lead_count [llength [all_registers -clock [get_clocks $scan_lead_domain] -cells -edge_triggered]]
if {[llength $crossings] == 1 && $good_crossings == 1} {
    pass "one crossing between trees, $scan_lead_domain to $scan_lead_host through its lock-up latch"
} elseif {[llength $crossings] == 0 && $lead_count} {
    fail "no chain carries the $scan_lead_domain flops into a $scan_lead_host chain"
} elseif {[llength $crossings] > 1} {
    fail "[llength $crossings] crossings between trees, not one"
}

# Chain count, lengths and coverage
set on_chain [dict create]
foreach name $chained {
    dict set on_chain $name 1
}
set unchained 0
foreach name $scan_flops {
    if {![dict exists $on_chain $name]} {
        incr unchained
    }
}
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] != $scan_chain_count} {
    fail "[llength $lengths] chains, not $scan_chain_count"
} else {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set excess [expr {$longest / $mean - 1}]
    set text [format "%d chains of %s flops, longest %.1f%% above the mean of %.1f" $scan_chain_count \
        [join $lengths /] [expr {100 * $excess}] $mean]
    if {$excess > $scan_chain_excess} {
        fail "$text, more than [expr {round(100 * $scan_chain_excess)}]%"
    } else {
        pass $text
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
