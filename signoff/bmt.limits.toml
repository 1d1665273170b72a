# Ferrol-BMT limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "est_clk"
modes = ["func", "shift", "capture"]
period_ns = 8.510
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "shift", "capture"]
period_ns = 8.888
uncertainty_ns = [0.05, 0.267]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West, DDC samples
[[timing.port]]
name = "ddc_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# East, acquisition controller
[[timing.port]]
name = "acq_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.78]
output_ns = [0.0, 5.78]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# East, verdict records
[[timing.port]]
name = "rec_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# South, APB and scan, and every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained bursts
[[goal]]
figure = "bench_bursts"
min = 8

[[goal]]
figure = "bench_guard_samples"
max = 16

[[goal]]
figure = "verdicts_missed"
value = "bench_bursts - bench_verdicts_on_time"
max = 0

[[goal]]
figure = "bench_verdict_latency_max"
max = 1080

# Trigger latency
[[goal]]
figure = "bench_trigger_latency_max"
max = 10

[[goal]]
figure = "trigger_latency_spread"
value = "bench_trigger_latency_max - bench_trigger_latency_min"
max = 0

# All eight SRAMs
[[goal]]
figure = "macro_area_um2"
min = 861000

# Outline at the RTL freeze: 52% utilization on a core of 2,072.6 by 1,595.2 um
[[goal]]
figure = "die_area_um2"
max = 3368500
