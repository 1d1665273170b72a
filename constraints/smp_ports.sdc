# Sample domain ports

set smp_outside [at_mean_arrival smp_clk]

# West, DDC samples
set ddc_inputs [get_ports {ddc_tdata[*] ddc_tvalid}]
set_input_delay {*}$smp_outside -max 4.0 $ddc_inputs
set_input_delay {*}$smp_outside -min 0.0 $ddc_inputs

# East, acquisition controller
set acq_inputs [get_ports {acq_arm acq_holdoff}]
set acq_outputs [get_ports {acq_trigger acq_index[*] acq_desc[*]}]
set_input_delay {*}$smp_outside -max 5.78 $acq_inputs
set_input_delay {*}$smp_outside -min 0.0 $acq_inputs
set_output_delay {*}$smp_outside -max 5.78 $acq_outputs
set_output_delay {*}$smp_outside -min 0.0 $acq_outputs
