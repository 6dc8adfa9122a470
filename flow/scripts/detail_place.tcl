# Repair and detailed placement

source flow/scripts/load.tcl
load_stage $flow_dir/6_place.odb

# Keep a site free each side of the revision tie cells
# They are fixed at the end of the stage, and later stages legalize with a
# site of padding, which two fixed cells side by side would break.
set_placement_padding -instances [get_cells u_core.u_regfile.u_revision.*] -left 1 -right 1

# Buffer long and wide nets, the scan enable among them
estimate_parasitics -placement
repair_design -max_wire_length $::max_wire_length
detailed_placement
puts "design repair done"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 50
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement legal"

# Fix the revision tie cells where they stand
# Later legalization would otherwise pull a kept cell and its spare apart.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core.u_regfile.u_revision.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Check the grid now that every cell is placed
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report placed timing
estimate_parasitics -placement
check_constraints
set reports $flow_dir/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/7_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 > $reports/7_hold_fast.rpt
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -format end \
  > $reports/7_setup_endpoints.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "placed worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_tns
report_design_area

write_db $flow_dir/7_detail.odb
puts "wrote $flow_dir/7_detail.odb"
