# Floorplan with known faults

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Turn a capture buffer on its side
set buffer [$block findInst u_capture.u_cb3]
$buffer setPlacementStatus PLACED
$buffer setOrient R90
puts "u_capture.u_cb3 turned R90"

# Drop the keep-out of a reference SRAM
set reference [$block findInst u_reference.u_ref1]
set halo [$reference getHalo]
if {$halo ne "NULL"} {
    odb::dbBox_destroy $halo
}
puts "u_reference.u_ref1 keep-out removed"

# Move a DDC pin to the north edge
set pin [lindex [[$block findBTerm {ddc_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $middle [expr {[$die yMax] - $height}] [expr {$middle + $width}] [$die yMax]
puts "ddc_tdata\[0\] moved to the north edge"

# Move the record ready pin four tracks north along its own edge
set pin [lindex [[$block findBTerm rec_tready] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set tracks [[$block findTrackGrid $layer] getGridY]
set shift [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners
puts "rec_tready moved four tracks north"

# Put an APB pin on Metal4 in its own place
set pin [lindex [[$block findBTerm apb_psel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[$block getTech] findLayer Metal4] {*}$corners
puts "apb_psel put on Metal4"

# Take the scan input of chain 7 off its chain
set port [$block findBTerm {scan_in[7]}]
$port disconnect
puts "scan_in\[7\] disconnected"

# Widen the die by 20 um past the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * [$block getDbUnitsPerMicron]}] [$die yMax]]
puts "die widened by 20 um"

# Bypass the lock-up latch, so the chain enters the smp flops straight from an APB flop
foreach latch [$block getInsts] {
    if {[[$latch getMaster] getName] ne "sg13g2_dllrq_1"} continue
    set data [[$latch findITerm D] getNet]
    set loads [lsearch -all -inline -not [[[$latch findITerm Q] getNet] getITerms] [$latch findITerm Q]]
    [$latch findITerm D] disconnect
    foreach iterm $loads {
        $iterm connect $data
    }
    puts "[$latch getName] bypassed"
}

write_db $::env(BAD_DB)
puts "wrote $::env(BAD_DB)"
