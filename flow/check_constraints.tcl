# Constraint check of one mode

source flow/settings.tcl
source flow/load.tcl
set mode $::env(CHECK_MODE)
read_libraries
read_db $::env(CHECK_DB)

# Make every query of the constraints fail where it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command any_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [any_COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc

# Stop on any gap that check_setup finds
check_setup -verbose > $::env(CHECK_REPORT)
set file [open $::env(CHECK_REPORT)]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    puts $findings
    error "the $mode constraints leave gaps"
}
puts "$mode constraints: check_setup is clean"
