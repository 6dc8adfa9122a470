# Detailed routing

source flow/scripts/load.tcl
load_stage $flow_dir/12_decap.odb 1
set reports $flow_dir/reports
file mkdir $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Route
set route_args [list -output_drc $reports/13_route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
puts "detailed routing done"

# Repair antennas that the routes left, and route again
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports/13_antennas.rpt]} {
    break
  }
  puts "antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/13_antennas.rpt

# Stop on open nets
if {![design_is_routed]} {
  fail "some nets are not routed"
}
report_design_area

write_db $flow_dir/13_droute.odb
puts "wrote $flow_dir/13_droute.odb"
