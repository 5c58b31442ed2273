include = "signoff/ingoda_tae.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ingoda_tae.v"
def = "build/flow/final/ingoda_tae.def"
gds = "build/flow/final/ingoda_tae.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingoda_tae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingoda_tae_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
