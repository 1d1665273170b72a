# Clocks of bmt

set period(est_clk) 8.510
set period(smp_clk) 8.888
set period(apb_clk) 20.0
set period(scan_clk) 40.0

# Create the port clocks
foreach clock {est_clk smp_clk apb_clk scan_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Set 3% setup and 50 ps hold uncertainty
set_clock_uncertainty -setup 0.256 [get_clocks est_clk]
set_clock_uncertainty -setup 0.267 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {est_clk smp_clk apb_clk scan_clk}]
