# Port arcs of the views check

# Clocks at the ports, ideal outside the block
# Take est_clk's period as the block's constraints do, so a grade's views are read at its own.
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
foreach clock {est_clk smp_clk apb_clk scan_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Derate as the block's sign-off does
# The models keep these derates in their port checks, while their delay arcs take the top's own.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Time every data port against its own clock at zero external delay, so each slack is the arc itself.
# A model's arcs count from the block's clock pin, so the flat side must refer each port to that
# pin too, not to the mean clock arrival of the block's own budgets.
set port_clocks {
    ddc_* smp_clk
    acq_* smp_clk
    rec_* est_clk
    apb_p* apb_clk
}
foreach {pattern clock} $port_clocks {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay 0.0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
        set_output_delay 0.0 -clock $clock $outputs
    }
}
