# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Label each SRAM with the last part of its instance name, for the pictures in runs/
proc draw_labelled {width} {
    gui::set_display_controls "Misc/Instances/Names" visible false
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set labels 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        gui::add_label $x $y [lindex [split [$inst getName] .] end] center black 18
        incr labels
    }
    gui::fit
    save_image -width $width $::env(PICTURE)
    puts "picture: $labels macros labelled"
}

# Draw the placement with the grid and pins
if {[info exists ::env(PICTURE_WIDTH)]} {
    # Labels need the viewer's own window, which closes again once the picture is written
    gui::show "draw_labelled $::env(PICTURE_WIDTH); gui::hide" false
} else {
    set resolution 1.5
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        set resolution $::env(PICTURE_RESOLUTION)
    }
    save_image -resolution $resolution $::env(PICTURE)
}
if {![file exists $::env(PICTURE)]} {
    puts stderr "picture: $::env(PICTURE) was not written"
    exit 1
}

# Name this script and the DEF in a PNG text chunk after the header chunk
if {[info exists ::env(PICTURE_NOTE)]} {
    set f [open $::env(PICTURE) rb]
    set png [read $f]
    close $f
    if {[string range $png 12 15] ne "IHDR"} {
        puts stderr "picture: $::env(PICTURE) does not start with a PNG header chunk"
        exit 1
    }
    set text "written by flow/picture.tcl from [file tail $::env(PICTURE_DEF)], $::env(PICTURE_NOTE)"
    set chunk "tEXt[encoding convertto iso8859-1 "Comment\0$text"]"
    set chunk [binary format I [expr {[string length $chunk] - 4}]]$chunk[binary format I [zlib crc32 $chunk]]
    set png [string range $png 0 32]$chunk[string range $png 33 end]
    set f [open $::env(PICTURE) wb]
    puts -nonewline $f $png
    close $f
}
puts "picture written to $::env(PICTURE)"
