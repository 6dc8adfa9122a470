# Band rotation codec chip, release 1.4 metal ECO: sign-off configuration

include = ["signoff/brc_chip.limits.toml", "signoff/brc_chip.common.toml"]

# patched copies that make eco-source writes; -D eco_source=... judges another copy
design = "$eco_source/design.json"

[vars]
eco_source = "build/eco/src"

# Still to come with the ECO's layout: [files] with the netlist of the patched
# RTL synthesized again, the ECO's database and its sealed GDS, and [frozen]
# with release 1.3's final database as the start, keeping base_layers, pins,
# pin_order and outline. Until then only the design and bench groups run.
