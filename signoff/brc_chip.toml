# Band rotation codec chip: sign-off configuration

include = ["signoff/brc_chip.limits.toml", "signoff/brc_chip.common.toml"]
design = "design.json"

# the flow's build folder; -D flow_dir=... judges another build
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/results/ihp-sg13g2/brc_chip/base/1_2_yosys.v"
odb = "$flow_dir/final.odb"
gds = "$flow_dir/final.gds"

# pins and outline of release 1.0
[frozen]
start = "signoff/frozen/brc_chip_release_1_0.def"
keep = ["pins", "pin_order", "outline"]
reason = "the release rebuilds its layout from synthesis on the pins, pin order and outline of release 1.0"
