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

# Route once more from scratch, so that the guides that detailed routing reads
# come from a whole route with the diodes in place, not from incremental ones.
# This route is not allowed to end congested: global_route stops the stage on
# any overflow left, since detailed routing should start with none.
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion.rpt -verbose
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
