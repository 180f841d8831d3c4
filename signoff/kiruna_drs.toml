include = "signoff/kiruna_drs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kiruna_drs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiruna_drs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# budgets that the specification leaves to the implementation
[[timing.port]]
name = ["rst_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
