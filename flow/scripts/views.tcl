# Hand-off views at one corner

# Load one corner alone
set corner $::env(CORNER)
set flow_dir $::env(FLOW_DIR)
set views_dir $flow_dir/views
source flow/scripts/corner.tcl
read_corner $corner

# Read the final layout with its parasitics
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/brc_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/[dict get {slow final_max.spef typ final.spef fast final_min.spef} $corner]
file mkdir $views_dir

# Write the timing model of this corner
write_timing_model -library_name brc_chip_$corner $views_dir/brc_chip_$corner.lib
puts "wrote $views_dir/brc_chip_$corner.lib"

# Write the corner-free views once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/brc_chip.lef
  write_verilog $views_dir/brc_chip.v
  write_sdc -no_timestamp $views_dir/brc_chip.sdc
  file copy -force $flow_dir/final.spef $views_dir/brc_chip.spef
  file copy -force $flow_dir/final.gds $views_dir/brc_chip.gds
  puts "wrote the LEF, netlist, SDC, SPEF and GDS to $views_dir"
}
