# Final database, views and extraction

# Sourced with final_dir and final_prefix set: final_dir takes the database,
# netlist, DEF, die size and SPEF files, and the reports are named after
# final_prefix.
write_db $final_dir/final.odb
write_verilog $final_dir/final.v
write_def $final_dir/final.def
set die [[ord::get_db_block] getDieArea]
set die_file [open $final_dir/die.txt w]
puts $die_file "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $die_file
puts "wrote $final_dir/final.odb"

# Extract the layout and report timing at both corners
# Extraction rewrites the routed wires, so the database is written first. The
# slow corner takes the nominal capacitance times 1.12 and the fast corner
# times 0.88, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $final_dir/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $final_dir/final_max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $final_dir/final_min.spef
read_spef -corner slow $final_dir/final_max.spef
read_spef -corner fast $final_dir/final_min.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/${final_prefix}_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 > $reports/${final_prefix}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${final_prefix}_electrical.rpt
puts [format "final worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns
report_design_area
