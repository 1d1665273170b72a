# Estimator domain ports

set est_outside [at_mean_arrival est_clk]

# East, verdict records
set rec_inputs [get_ports rec_tready]
set rec_outputs [get_ports {rec_tdata[*] rec_tvalid}]
set_input_delay {*}$est_outside -max 3.4 $rec_inputs
set_input_delay {*}$est_outside -min 0.0 $rec_inputs
set_output_delay {*}$est_outside -max 3.4 $rec_outputs
set_output_delay {*}$est_outside -min 0.0 $rec_outputs
