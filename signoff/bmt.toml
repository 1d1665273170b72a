include = ["signoff/bmt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"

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

[[extra_bench]]
top = "bmt_tb"
files = ["tb/bmt_tb.sv"]
plusargs = ["+test=occ_pulses"]
