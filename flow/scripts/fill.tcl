# Filler cells, metal fill and final views

source flow/scripts/load.tcl
load_stage $flow_dir/13_eco.odb 1
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Fill the remaining row sites
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
puts "filler cells placed"

# Fill every metal layer
source flow/scripts/metal_fill.tcl

# Write the database, the netlist and the layout for streaming
write_db $flow_dir/final.odb
write_verilog $flow_dir/final.v
write_def $flow_dir/final.def
set die_file [open $flow_dir/die.txt w]
puts $die_file "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $die_file
puts "wrote $flow_dir/final.odb"

# Extract the filled layout and report timing at both corners
# Extraction rewrites the routed wires, so the database is written first. The
# slow corner takes the nominal capacitance times 1.12 and the fast corner
# times 0.88, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $flow_dir/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/final_max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $flow_dir/final_min.spef
read_spef -corner slow $flow_dir/final_max.spef
read_spef -corner fast $flow_dir/final_min.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/14_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 > $reports/14_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_electrical.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "final worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_tns
report_design_area
