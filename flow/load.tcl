# Design loading

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc load_stage {db_file} {
    read_libraries
    read_db $db_file
    foreach mode $::timing_modes {
        read_sdc -mode $mode constraints/$mode.sdc
        define_scene $mode -mode $mode -liberty $::slow_libs
    }
    set_mode [lindex $::timing_modes 0]
    source $::wire_rc_file
    set_thread_count $::thread_count
    source $::layout_hooks
    puts "loaded $db_file with [llength [[ord::get_db_block] getInsts]] instances"
}

proc write_stage {name} {
    set flow_dir $::env(FLOW_DIR)
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
    puts "wrote $flow_dir/$name.odb"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc read_pin_table {} {
    set handle [open flow/pins.tsv]
    set table [dict create]
    foreach line [split [read $handle] "\n"] {
        set fields [split $line "\t"]
        if {$line eq "" || [string index $line 0] eq "#" || [lindex $fields 0] eq "port"} {
            continue
        }
        lassign $fields port side layer position
        dict set table $port [list $side $layer $position]
    }
    close $handle
    return $table
}
