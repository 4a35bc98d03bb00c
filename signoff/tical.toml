# Lauter-TICAL sign-off configuration

include = "signoff/tical.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/base/6_final.gds"

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in functional use
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 0.0]

# Every port against the 25 MHz shift clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["constraints/tical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
