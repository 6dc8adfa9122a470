# Band rotation codec chip, release 1.4 metal ECO: sign-off configuration

include = ["signoff/brc_chip.limits.toml", "signoff/brc_chip.common.toml"]

# patched copies that make eco-source writes; -D eco_source=... judges another copy
design = "$eco_source/design.json"

[vars]
eco_source = "build/eco/src"

# the changed layout, and the patched RTL synthesized again for equivalence
[files]
synth = "build/eco/flow/results/ihp-sg13g2/brc_chip/base/1_2_yosys.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# the base that make rebuilt, whose fingerprint matched the released base's
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: the base's cells stay in their places with their fill, and release 1.0's pins and outline stay"

# no cell added, moved, resized or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
