# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left_plain {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set skipped 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {$skipped} {
        lappend left_plain $name
        continue
    }

    # Move every connection over to the twin of the same name
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops, left [llength $left_plain] plain"
foreach name [lsort $left_plain] {
    puts "  plain $name"
}
