# Sign-off of the bmt ECO, release 1.2

# The design and bench files are the patched copy that make eco-source writes.
# make eco writes the list of the frozen cells that the ECO removed. A run that
# builds no ECO layout, and so runs no frozen check, names eco/no_layout.toml
# instead (-D frozen_except=eco/no_layout.toml).
include = ["signoff/bmt.limits.toml", "signoff/power_sources.toml", "$frozen_except"]
design = "eco/design.json"
# The extra IHP rule decks run flat on one thread and took over 77 minutes
# each on this die: allow every tool four times its usual time.
patience = 4

[vars]
frozen_except = "build/eco/flow/frozen_except.toml"

# ECO layout
# make eco writes the synthesis of the patched copy and the layout that the ECO's
# script patched from the frozen design's final database.
[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/5_final.def"
gds = "build/eco/flow/5_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
plusargs = ["+test=occ_pulses", "+test=workload", "+test=apb", "+test=freeze", "+test=backpressure", "+test=reset_all", "+test=cases"]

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

# Outline at the RTL freeze
[[goal]]
figure = "core_area_um2"
max = 3306200

# Frozen layout
# The ECO starts from the final DEF of the frozen design. The script removes the
# gates of the old cones that drive nothing once the registers take their new
# logic, and lists them as the exceptions of placement in the file that it writes
# beside the layout. The new cells lie in free sites, and no start cell moves.
[frozen]
start = "build/flow/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change
# Two 18-bit increments of the product sums feed 72 registers of the estimator. A
# copy of their whole new cones from synthesis takes about 250 cells, and each
# added or removed cell touches about two nets.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 600

# Weak burst
# The bench prints the EVM field (1/8192 units) and the verdict bit of the weak burst of
# the frequency_offset case from the record that the block sent. Release 1.1 fails it at
# 11.41% (EVM field 935); the ECO's target is a passing verdict under entry 5's limit of
# 10.0% (819), and the model gives 3.34% (run record Rounding of z_k for weak bursts).
[[goal]]
figure = "bench_weak_burst_evm"
max = 819

[[goal]]
figure = "bench_weak_burst_verdict"
min = 1
