# Functional ports in shift

set shift_outside [at_mean_arrival scan_clk]
set shift_budget [expr {0.5 * $period(scan_clk)}]

# Every interface runs on scan_clk
set shift_inputs [get_ports {
    ddc_tdata[*] ddc_tvalid acq_arm acq_holdoff rec_tready
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
}]
set shift_outputs [get_ports {
    acq_trigger acq_index[*] acq_desc[*] rec_tdata[*] rec_tvalid
    apb_prdata[*] apb_pready apb_pslverr
}]
set_input_delay {*}$shift_outside -max $shift_budget $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
set_output_delay {*}$shift_outside -max $shift_budget $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs
