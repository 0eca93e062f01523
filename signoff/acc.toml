include = "signoff/acc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acc_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/acc_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
