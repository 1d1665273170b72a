# Writes the small layout picture that the README and the run records show
# (make runs-picture writes runs/bmt_routed.png from release 1.2's final DEF,
# make runs-picture-grade writes runs/bmt_grade.png from the 125 MHz grade's).
#
# The picture shows the routed layout with the power grid and the pins, and each
# SRAM macro labelled with the last part of its instance name, in a width of
# PICTURE_WIDTH pixels. The labels need the viewer's own window, so the drawing
# runs inside gui::show and the window closes when the picture is written. The
# PNG file gets a text chunk that names this script and the DEF it was drawn from.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set picture_width 640
if {[info exists ::env(PICTURE_WIDTH)]} {
    set picture_width $::env(PICTURE_WIDTH)
}

proc draw_picture {width} {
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

gui::show "draw_picture $picture_width; gui::hide" false

# Add a tEXt chunk after the PNG header chunk (IHDR, 8 + 25 bytes from the start)
proc png_text_chunk {keyword text} {
    set data [encoding convertto iso8859-1 "$keyword\0$text"]
    set body "tEXt$data"
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
if {![file exists $::env(PICTURE)]} {
    puts stderr "picture: $::env(PICTURE) was not written"
    exit 1
}
set f [open $::env(PICTURE) rb]
set png [read $f]
close $f
if {[string range $png 12 15] ne "IHDR"} {
    puts stderr "picture: $::env(PICTURE) does not start with a PNG header chunk"
    exit 1
}
set text "written by flow/runs_picture.tcl from [file tail $::env(PICTURE_DEF)]"
if {[info exists ::env(PICTURE_NOTE)]} {
    append text ", $::env(PICTURE_NOTE)"
}
set png [string range $png 0 32][png_text_chunk Comment $text][string range $png 33 end]
set f [open $::env(PICTURE) wb]
puts -nonewline $f $png
close $f
puts "picture written to $::env(PICTURE) ($text)"
