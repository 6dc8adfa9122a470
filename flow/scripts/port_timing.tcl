# Output port timing at one corner

# Load one corner alone
# The forwarded out_clk takes its latency from the corner in use, which a
# session with both corners loaded mixes up.
set corner $::env(CORNER)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads srams
read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform_dir/lib/sg13g2_io_$pads.lib
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${name}_$srams.lib
}

# Read the final layout with the committed constraints
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/brc_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/[dict get {slow final_max.spef fast final_min.spef} $corner]
puts "output port timing at the $corner corner"

# Report the forwarded port and the worst slack
report_checks -path_delay min -to [get_ports {out_valid out_data[*]}] -group_path_count 3 -format end
report_checks -path_delay max -to [get_ports {out_valid out_data[*]}] -group_path_count 3 -format end
report_worst_slack -min
report_worst_slack -max
