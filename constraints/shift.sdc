# Scan shift mode of bmt

source constraints/clocks.sdc

# Scan mode with scan_en high: scan_clk reaches every chain through both clock
# controllers and the mux
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is high during shift
set_case_analysis 1 [get_ports scan_en]
# The fast clock gates are held off during shift. Their enables come from pulse counters
# on the free fast clocks, which a constant on the ports does not reach.
set_case_analysis 0 [get_pins {u_occ_est.u_fast_gate.u_icg/GATE u_occ_smp.u_fast_gate.u_icg/GATE}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

set est_domain scan_clk
set smp_domain scan_clk
set apb_domain scan_clk
source constraints/shift_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc

source constraints/occ.sdc
