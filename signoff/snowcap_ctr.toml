include = "signoff/snowcap_ctr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/main/synth.v"
def = "build/flow/main/final.def"
gds = "build/flow/main/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snowcap_ctr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snowcap_ctr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
