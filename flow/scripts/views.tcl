# Hand-off views at one corner

# Load one corner alone
# A timing model written with several corners loaded takes the slow corner's
# clock latency into the fast view, so each corner has a session of its own.
set corner $::env(CORNER)
set flow_dir $::env(FLOW_DIR)
set views_dir $flow_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set names [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells pads srams
read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${name}_$srams.lib
}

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
