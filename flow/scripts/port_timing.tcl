# Output port timing at one corner

# Load one corner alone
set corner $::env(CORNER)
set flow_dir $::env(FLOW_DIR)
source flow/scripts/corner.tcl
read_corner $corner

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
