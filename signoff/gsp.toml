include = "signoff/gsp.limits.toml"
design = "design.json"

[files]
synth = "build/gsp/synth/gsp.v"
def = "build/gsp/final/gsp.def"
gds = "build/gsp/final/gsp.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
