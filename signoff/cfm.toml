include = "signoff/cfm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cfm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cfm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cfm_capture.sdc"]
