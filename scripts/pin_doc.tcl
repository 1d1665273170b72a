# Pin positions of the integration notes

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/pin_doc.tcl doc/integration.rst"
    exit 2
}
set document [lindex $argv 0]
set begin_marker ".. pin positions begin"
set end_marker ".. pin positions end"

proc number {value} {
    set text [format %.2f $value]
    regexp {^(-?)(\d+)(\.\d+)$} $text -> sign whole fraction
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $sign$whole$fraction
}

proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set format [join [lmap width $widths { string cat %-$width s }] " "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return $lines
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return $lines
}

# Read the pin table
set handle [open flow/pins.tsv]
set pins {}
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $fields 0] eq "port"} continue
    lappend pins $fields
}
close $handle
puts "read [llength $pins] pins from flow/pins.tsv"

# Count the moves of each group
set edge_name [dict create left west right east bottom south]
set groups [dict create]
set moves {}
foreach pin $pins {
    lassign $pin port side layer position release
    regexp {^[a-z]+} $port prefix
    if {[string match *_clk $port]} {
        set group clocks
    } elseif {[string match *_rst_n $port]} {
        set group resets
    } else {
        set group $prefix
    }
    set move [expr {abs($position - $release)}]
    if {![dict exists $groups $group]} {
        dict set groups $group [list [dict get $edge_name $side] 0 0 0.0]
    }
    lassign [dict get $groups $group] edge count moved largest
    incr count
    if {$move > 0.005} {
        incr moved
        set largest [expr {max($largest, $move)}]
        lappend moves $move
    }
    dict set groups $group [list $edge $count $moved $largest]
}
set group_rows {}
dict for {group entry} $groups {
    lassign $entry edge count moved largest
    if {$moved} {
        set largest [number $largest]
    } else {
        set largest -
    }
    lappend group_rows [list $group $edge $count $moved $largest]
}

# Write the section
set text {}
lappend text $begin_marker ""
lappend text {*}[wrap [format "Since release 1.0, %d of the %d signal pins moved along their own edge, by %s to %s \u00b5m, and the other %d keep their place:" \
    [llength $moves] [llength $pins] [number [tcl::mathfunc::min {*}$moves]] [number [tcl::mathfunc::max {*}$moves]] \
    [expr {[llength $pins] - [llength $moves]}]]] ""
lappend text {*}[table [list group edge pins moved "largest move (\u00b5m)"] $group_rows] ""
lappend text {*}[wrap "The position is the centre of the pin along its edge, y on the west and east edges and x on the south edge. The last column gives the position of release 1.0 for every pin that moved."] ""
set pin_rows {}
foreach pin $pins {
    lassign $pin port side layer position release
    set old ""
    if {abs($position - $release) > 0.005} {
        set old [number $release]
    }
    lappend pin_rows [list "``$port``" [dict get $edge_name $side] $layer [number $position] $old]
}
lappend text {*}[table [list port edge layer "position (\u00b5m)" "release 1.0 (\u00b5m)"] $pin_rows] ""
lappend text $end_marker

# Replace the section between its markers
set handle [open $document]
fconfigure $handle -encoding utf-8
set lines [split [read -nonewline $handle] "\n"]
close $handle
set first [lsearch -exact $lines $begin_marker]
set last [lsearch -exact $lines $end_marker]
if {$first < 0 || $last < $first} {
    error "$document has no section between '$begin_marker' and '$end_marker'"
}
set lines [lreplace $lines $first $last {*}$text]
set handle [open $document w]
fconfigure $handle -encoding utf-8
puts $handle [join $lines "\n"]
close $handle
puts "wrote the positions of [llength $pins] pins into $document, [llength $moves] moved since release 1.0"
