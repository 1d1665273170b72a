# Asynchronous resets

foreach {port clock} [list est_rst_n $est_domain smp_rst_n $smp_domain apb_rst_n $apb_domain] {
    set reset_outside [at_mean_arrival $clock]
    set_input_delay {*}$reset_outside -max [expr {0.5 * $period($clock)}] [get_ports $port]
    set_input_delay {*}$reset_outside -min 0.0 [get_ports $port]
    # A reset is asserted at any time and released through its domain's synchronizer,
    # or by the tester in scan mode. One period of the domain clock bounds its spread.
    # The input delay counts from the mean clock arrival at the registers, and the bound
    # ignores the tree at its capture end, so the bound adds that mean back. The release
    # then has half a period at the registers, as it would without the tree.
    set_max_delay -ignore_clock_latency [expr {$period($clock) + [mean_clock_arrival $clock]}] -from [get_ports $port]
    # No removal check on an asynchronous reset input
    set_false_path -hold -from [get_ports $port]
}
