# Crossings between the functional domains

# Burst descriptors, Gray write addresses, complete flags and reset states, smp to est.
# The data is held until acknowledged, so one est_clk period bounds the skew among its bits.
set_max_delay -ignore_clock_latency $period(est_clk) -from [get_clocks smp_clk] -to [get_clocks est_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks est_clk]

# Bank release toggles, correlator configuration with held data and reset states, est to smp.
# One est_clk period, the faster clock of the pair, bounds the skew among the bits.
set_max_delay -ignore_clock_latency $period(est_clk) -from [get_clocks est_clk] -to [get_clocks smp_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks est_clk] -to [get_clocks smp_clk]
