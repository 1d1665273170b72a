# Sign-off of the bmt grade of 125 MHz

# The delivered function (the patched copy that make eco-source writes) laid out by
# make grade with est_clk at 8.000 ns. The bench runs at the design file's period.
include = ["signoff/bmt.limits.toml", "signoff/power_sources.toml"]
design = "grade/design.json"
# The extra IHP rule decks run flat on one thread and took over 77 minutes
# each on this die: allow every tool four times its usual time.
patience = 4

[files]
synth = "build/grade/flow/1_synth.v"
def = "build/grade/flow/5_final.def"
gds = "build/grade/flow/5_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { EST_CLK_PERIOD = "8.000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { EST_CLK_PERIOD = "8.000" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { EST_CLK_PERIOD = "8.000" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch of the scan chain that carries the APB flops into smp flops, added at stitching, transparent while the APB clock is low"

[[extra_bench]]
top = "bmt_tb"
files = ["build/eco/src/tb/bmt_tb.sv", "build/eco/src/tb/bmt_capture_probe.sv", "build/eco/src/tb/bmt_single_port_probe.sv"]
defines = ["MEMORY_CHECKS"]
plusargs = ["+test=occ_pulses", "+test=workload", "+test=apb", "+test=freeze", "+test=backpressure", "+test=reset_all", "+test=cases", "+test=reset_smp_waiting", "+test=reset_smp_overrun",
            "+test=reset_smp_apply", "+test=reset_est_access", "+test=reset_reference_write"]

# reset_smp_apply_drop in a table of its own, because a bench takes twelve runs at most
[[extra_bench]]
top = "bmt_tb"
files = ["build/eco/src/tb/bmt_tb.sv", "build/eco/src/tb/bmt_capture_probe.sv", "build/eco/src/tb/bmt_single_port_probe.sv"]
defines = ["MEMORY_CHECKS"]
plusargs = ["+test=reset_smp_apply_drop"]

# Crossings

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["est_rst_n", "smp_rst_n", "apb_rst_n"]
reason = "in scan mode the reset synchronizers are bypassed, so the tester drives every flop's reset directly and holds it high through shift and capture"

[[crossing]]
scheme = "other"
from = ["est_rst_n", "smp_rst_n"]
to = ["u_occ_est.pulse_count_q", "u_occ_smp.pulse_count_q", "u_occ_est.shift_done_q", "u_occ_smp.shift_done_q"]
reason = "the OCC control flops act only in scan mode; in func mode scan_mode holds each fast gate open and the scan gate shut, so their reset release can't reach a clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["est_rst_n", "smp_rst_n", "apb_rst_n"]
reason = "each raw reset reaches only reset synchronizers of its own and of the other domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_q", "u_apb_bridge.request_q", "u_apb_regs.control_freeze", "u_capture.complete_out_q", "u_capture.gray_q", "u_reference.request_q", "u_scheduler.acknowledge_q", "u_scheduler.release_q", "u_trigger.cfg_acknowledge", "u_trigger.desc_request", "u_occ_est.shift_done_q", "u_occ_smp.shift_done_q"]
reason = "request and acknowledge toggles, per-bank Gray write addresses and complete flags, bank release toggles, freeze bits and the OCC's scan_en record, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reference.cfg_data"]
reason = "the configuration is held from the request toggle until the acknowledge, and smp takes it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_trigger.desc_data"]
reason = "the burst descriptor is held from the request toggle until the acknowledge, and est takes it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.address_q", "u_apb_bridge.write_q", "u_apb_bridge.write_data_q", "u_apb_bridge.entry_q", "u_apb_bridge.threshold_q"]
reason = "the APB access is held from the four-phase request until the acknowledge, and est acts on it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data_q", "u_apb_bridge.response_error_q"]
reason = "the est answer is held until the request falls, and the APB side reads it only after its synchronized acknowledge"

# Drop-in layout
# The grade takes the release's place in the chip's floorplan, so its ports, pin
# shapes, pin order and outline are those of release 1.1's final layout.
[frozen]
start = "build/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Targets of the grade
[[goal]]
figure = "period_ns"
max = 8.000

# Die of release 1.1: 2,091.84 by 1,610.28 um
[[goal]]
figure = "die_area_release_1_1"
value = "die_area_um2"
max = 3368448.2

# Size
# Release 1.2 places 73,103 cells (run record Release 1.2). The faster clock adds
# repair buffers and larger drives, so the grade may place up to 10% more.
[[goal]]
figure = "placed_cells"
max = 80400
