include = ["signoff/mezdra.limits.toml", "signoff/mezdra.common.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/mezdra/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/mezdra/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/mezdra/base/6_final_fill.gds"

# DECKS
# The extra rules run on one core each for over an hour on this die; a release
# of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# make views builds them in build/views, and make views-update copies them here.
[[rebuilt]]
committed = "views/mezdra.lef"
built = "build/views/mezdra.lef"

[[rebuilt]]
committed = "views/mezdra_*.lib"
built = "build/views/mezdra_*.lib"

[[rebuilt]]
committed = "views/mezdra_*.sdc"
built = "build/views/mezdra_*.sdc"

[[rebuilt]]
committed = "doc/pads.rst"
built = "build/views/pads.rst"

# GOALS
# Release 2.1 recovers a fifth of release 2.0's power on the workload.
[[goal]]
figure = "power_mw"
max = 83.8
