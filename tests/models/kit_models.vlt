// Lint waivers for kit models
`verilator_config

// Keep -Wall on project RTL only, since the kit models are not ours to change
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/models/sg13g2_cells.v"
lint_off -file "*/tests/models/sg13g2_slgcp_1.v"
lint_off -rule MULTIDRIVEN -file "*/sg13g2_sram/verilog/*"
