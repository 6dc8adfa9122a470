// Lint waivers for netlist simulation
`verilator_config

// Allow the kit pad models' inout pad pins on the netlist's input ports, and their open supply pins
lint_off -rule ASSIGNIN
lint_off -rule PINMISSING
lint_off -rule SPECIFYIGN -file "*/sg13g2_io.v"

// Leave the supply nets of the bond pads implicit, since the netlist declares none
lint_off -rule IMPLICIT

lint_off -file "*/sg13g2_netlist_cells.v"
