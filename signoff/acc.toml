include = "signoff/acc_block.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/acc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acc/base/6_final.gds"

# Committed abstract and timing views, against the ones that make handoff has just written
[[rebuilt]]
committed = "views/acc.lef"
built = "build/handoff/acc.lef"

[[rebuilt]]
committed = "views/acc_slow.lib"
built = "build/handoff/acc_slow.lib"

[[rebuilt]]
committed = "views/acc_fast.lib"
built = "build/handoff/acc_fast.lib"
