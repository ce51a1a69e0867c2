include = "signoff/ellesmere_rect.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# Kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ellesmere_rect.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ellesmere_rect.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ellesmere_rect.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/ellesmere_rect.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
