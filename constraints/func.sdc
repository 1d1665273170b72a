# Functional mode of bmt

source constraints/clocks.sdc

# Scan is off: the fast clocks pass the clock controllers and apb_clk passes the mux
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]
# The scan flops read their scan input only while scan_en is high. OpenSTA keeps the
# conditional check on SCD open under the constant, so the check is disabled here.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

set est_domain est_clk
set smp_domain smp_clk
set apb_domain apb_clk
source constraints/smp_ports.sdc
source constraints/est_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc

source constraints/crossings.sdc
source constraints/apb_crossings.sdc
source constraints/occ.sdc
