# APB crossings

# Four-phase APB requests with held address and data, freeze bits and reset states, APB to est.
# One est_clk period, the faster clock of the pair, bounds the skew among the held bits.
set_max_delay -ignore_clock_latency $period(est_clk) -from [get_clocks apb_clk] -to [get_clocks est_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks est_clk]

# Acknowledges with held read data and reset states, est to APB.
# One est_clk period, the faster clock of the pair, bounds the skew among the held bits.
set_max_delay -ignore_clock_latency $period(est_clk) -from [get_clocks est_clk] -to [get_clocks apb_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks est_clk] -to [get_clocks apb_clk]
