# At-speed capture mode of bmt

source constraints/clocks.sdc

# Scan mode with scan_en low: the controllers pass launch and capture pulses of the fast
# clocks, and the mux puts the APB domain on scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is low during capture
set_case_analysis 0 [get_ports scan_en]
# The scan flops read their scan input only while scan_en is high. OpenSTA keeps the
# conditional check on SCD open under the constant, so the check is disabled here.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

set est_domain est_clk
set smp_domain smp_clk
set apb_domain scan_clk
source constraints/smp_ports.sdc
source constraints/est_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc
source constraints/resets.sdc

source constraints/crossings.sdc
source constraints/occ.sdc

# Acknowledges with held read data and reset states, est to the APB domain on scan_clk.
# One est_clk period, the faster clock of the pair, bounds the skew among the held bits.
set_max_delay -ignore_clock_latency $period(est_clk) -from [get_clocks est_clk] -to [get_clocks scan_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks est_clk] -to [get_clocks scan_clk]
