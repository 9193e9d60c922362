include = ["signoff/mezdra.limits.toml", "signoff/mezdra.common.toml"]
design = "eco/withdraw/design.json"

# The kit's extra rules run on one core a part for hours on a die of this size,
# so every tool gets three times the patience of the release configuration.
patience = 12

[vars]
flow = "build/eco/withdraw/flow"

[files]
synth = "$flow/results/ihp-sg13g2/mezdra/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/mezdra/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/mezdra/base/6_final_fill.gds"

# DECKS
# The release 1.1 layout, which is the part handed off, with the kit's extra
# rules that its release configuration leaves out above 10,000 cells.
[decks]
extra_rules = true
