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
        incr ::open_items
    } else {
        fail $text
    }
}
set open_items 0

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
    fail [format "utilization at the floorplan is %.2f%%, not %.1f%%" $utilization $core_utilization]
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

# Scan pins reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found "port:[$bterm getName]"
        }
    }
    return $found
}

# Trace every chain from its input
set chained {}
set lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set end ""
    while {$net ne "NULL"} {
        set loads [lsearch -all -inline -not [scan_loads $net] "port:scan_out*"]
        set ports [lsearch -all -inline [scan_loads $net] "port:scan_out*"]
        if {[llength $loads] > 1} {
            fail "chain $index forks after [llength $flops] flops into [llength $loads] scan inputs"
            break
        }
        if {[llength $loads] == 0} {
            set end [lindex $ports 0]
            break
        }
        set name [lindex $loads 0]
        if {$name in $flops} {
            fail "chain $index loops at $name"
            break
        }
        lappend flops $name
        set net [[[$block findInst $name] findITerm Q] getNet]
    }
    if {$end ne "port:scan_out\[$index\]"} {
        fail "chain $index does not end at scan_out\[$index\] (it ends at '$end')"
    }
    if {![llength $flops]} {
        fail "chain $index holds no flop"
        continue
    }
    set domains [lsort -unique [lmap name $flops {
        expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}
    }]]
    if {[llength $domains] != 1 || $domains eq "none"} {
        fail "chain $index mixes the domains $domains"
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
    puts "     chain $index: [llength $flops] flops on $domains"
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
    if {$excess > $scan_chain_excess} {
        miss scan_chain_balance [format "the longest chain is %.1f%% above the mean of %.1f flops, more than %.0f%%" [expr {100 * $excess}] $mean [expr {100 * $scan_chain_excess}]]
    } else {
        pass [format "%d chains, longest %.1f%% above the mean of %.1f flops" $scan_chain_count [expr {100 * $excess}] $mean]
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
if {$open_items} {
    puts "floorplan check: passed, with $open_items listed open items"
} else {
    puts "floorplan check: all passed"
}
