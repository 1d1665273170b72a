# Scan shift mode of bmt

source constraints/clocks.sdc

# Scan mode: scan_clk reaches every chain through both clock controllers and the mux
set_case_analysis 1 [get_ports scan_mode]
# scan_en is free in this mode, the one in which it changes. Every scan flop, clock
# gate and OCC recording flop runs on scan_clk here, and the capture pulses begin only
# after an OCC has recorded the fall at a scan_clk rise, so checks on scan_clk bound
# both of its edges.
# The fast clock gates are held off during shift. Their enables come from pulse counters
# on the free fast clocks, which a constant on the ports does not reach, and they open
# only after a recorded fall of scan_en, in capture.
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
