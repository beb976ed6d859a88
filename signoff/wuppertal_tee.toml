include = "signoff/wuppertal_tee.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wuppertal_tee/synth/synth.v"
def = "build/wuppertal_tee/final.def"
gds = "build/wuppertal_tee/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan is stitched into the layout after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# Scan ports in functional mode: half a core period at the pads of the test controller
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Shift mode at 25 MHz: the scan ports take a quarter of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Shift mode keeps the functional budgets on the other ports
[[timing.port]]
name = ["rx0_hit_*", "rx1_hit_*"]
modes = ["shift"]
input_ns = [0.5, 4.5]

[[timing.port]]
name = ["ev_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
