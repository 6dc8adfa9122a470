# Final global route, antenna repair and the global-route timing report

source flow/scripts/load.tcl
load_stage $flow_dir/11_grepair.odb 1
set reports $flow_dir/reports
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Route the repaired design afresh, with the extra iterations that clear
# overflow, so that the antenna repair starts from routes with none.
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/11_congestion_repaired.rpt -verbose
puts "repaired design routed"

# Repair antennas with diodes
set_placement_padding -global -left 1 -right 1
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

# Repair hold again on these routes
# The hold repair of the previous stage ran on the incremental routes; on the
# fresh route, the hold checks on placement estimates read the SRAM address
# and data inputs up to 0.024 ns short (run 10). The margin of 0.1 ns covers
# the difference between the two estimates. The antenna jumpers live in the
# routes, so only the nets that the new buffers touch are routed again.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 40 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/11_congestion.rpt
check_placement -verbose
check_antennas -report_file $reports/11_antennas.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 > $reports/11_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 > $reports/11_hold_fast.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed globally, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_tns

write_db $flow_dir/11_groute.odb
puts "wrote $flow_dir/11_groute.odb"
