# Capture requests of the clock controllers

# Each controller records the fall of scan_en on scan_clk and synchronizes it on its fast clock.
# One period of the fast clock bounds the request. In capture the APB domain runs on scan_clk,
# so its held requests to est fall under the same bound.
set_max_delay -ignore_clock_latency $period(est_clk) -from [get_clocks scan_clk] -to [get_clocks est_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks est_clk]

# The request of the sample domain's controller
set_max_delay -ignore_clock_latency $period(smp_clk) -from [get_clocks scan_clk] -to [get_clocks smp_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks smp_clk]
