# Metal-only ECO rehearsal: the overrun status bit captured inverted through a spare inverter
include = "signoff/acc_block.toml"
design = "build/eco/rehearsal/design.json"

[files]
synth = "build/eco/rehearsal/flow/results/ihp-sg13g2/acc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/acc/metal_rehearsal/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/acc/metal_rehearsal/6_final.gds"

# The release layout, of which only metal and vias may change
[frozen]
start = "build/flow/results/ihp-sg13g2/acc/base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only fix connects spare cells that the base layers already hold"
