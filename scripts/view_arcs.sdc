# Port arcs of the views check

# Clocks at the ports, ideal outside the block
set period(est_clk) 8.510
set period(smp_clk) 8.888
set period(apb_clk) 20.0
set period(scan_clk) 40.0
foreach clock {est_clk smp_clk apb_clk scan_clk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Hold the functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Time every data port against its own clock at zero external delay, so each slack is the arc itself.
# The views refer every port to the mean arrival of its clock, and port_reference gives that
# reference on the routed block and the bare clock on the model.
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
        set_input_delay 0.0 {*}[port_reference $clock] $inputs
    }
    if {[llength $outputs]} {
        set_output_delay 0.0 {*}[port_reference $clock] $outputs
    }
}
