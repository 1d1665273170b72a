# Scan ports

set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.5 * $period(scan_clk)}]

# South, tester inputs
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs

# South, chain outputs
# A chain holds the registers of one domain, so each output is timed against the
# clock that launches its chain in this mode. An unstitched output stays on scan_clk.
foreach port [get_ports {scan_out[*]}] {
    set launch scan_clk
    catch {
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            foreach clock [get_property $pin clocks] {
                set launch [get_name $clock]
            }
        }
    }
    set launch_outside [at_mean_arrival $launch]
    set_output_delay {*}$launch_outside -max [expr {0.5 * $period($launch)}] $port
    set_output_delay {*}$launch_outside -min 0.0 $port
}
