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

# Scan ports stand in the RTL with their outputs tied low until the chains are stitched
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the clock gates' test enables and the reset bypass act only in scan mode"
