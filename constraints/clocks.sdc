# Clocks of bmt

# est_clk runs at 8.510 ns in the release. A faster grade's build names its own period
# in EST_CLK_PERIOD, as a Tcl or an environment variable, and nothing else changes.
if {[info exists ::EST_CLK_PERIOD]} {
    set period(est_clk) $::EST_CLK_PERIOD
} elseif {[info exists ::env(EST_CLK_PERIOD)] && $::env(EST_CLK_PERIOD) ne ""} {
    set period(est_clk) $::env(EST_CLK_PERIOD)
} else {
    set period(est_clk) 8.510
}
set period(smp_clk) 8.888
set period(apb_clk) 20.0
set period(scan_clk) 40.0

# Create the port clocks
foreach clock {est_clk smp_clk apb_clk scan_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# Setup uncertainty: 3% of each release period, and est_clk's 0.256 ns at every grade;
# 50 ps hold uncertainty
set_clock_uncertainty -setup 0.256 [get_clocks est_clk]
set_clock_uncertainty -setup 0.267 [get_clocks smp_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {est_clk smp_clk apb_clk scan_clk}]
