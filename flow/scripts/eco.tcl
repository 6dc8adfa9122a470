# Timing ECO on the routed design

# Each run repairs one mode: func first, then hold in shift, whose chains and
# input ports the functional constraints do not time.
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
set mode $::env(ECO_MODE)
load_stage $::env(ECO_INPUT) 1 $mode
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Time the routes on their extracted parasitics
# Global routes read some long nets across the band column as far lighter than
# they are once routed, so slew and setup are repaired again here, on the
# extraction that eco_extract (eco_common.tcl) writes in a session of its own.
if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract $flow_dir/13_eco_${mode}
  puts "wrote the parasitics of [file tail $::env(ECO_INPUT)]"
  exit
}
read_spef -corner slow $flow_dir/13_eco_${mode}_max.spef
read_spef -corner fast $flow_dir/13_eco_${mode}_min.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/13_eco_${mode}_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/13_eco_${mode}_hold_before.rpt
puts [format "routed worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_eco_${mode}_electrical_before.rpt

eco_begin

# Repair slew, capacitance, setup and hold on the routes
# Pin swaps, clones and buffer removal change nets on cells that keep their
# master and place, so they are left out, and the cleared wires below then
# cover every net that changed.
global_route -start_incremental
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  repair_design -max_wire_length $::max_wire_length
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Legalize, route and put the decap back
eco_end $reports 13_eco_${mode}
eco_route $reports 13_eco_${mode}
report_design_area

write_db $::env(ECO_OUTPUT)
puts "wrote $::env(ECO_OUTPUT)"
