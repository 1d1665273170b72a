# Stitched netlist for eqcheck, without the scan outputs

read_db $::env(FLOW_DIR)/3_2_scan.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQ_NETLIST)
puts "netlist for the check written to $::env(EQ_NETLIST)"
