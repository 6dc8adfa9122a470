# Clock tree

source flow/scripts/load.tcl
load_stage $flow_dir/7_detail.odb
set block [ord::get_db_block]

# Clone clock inverters next to their registers
repair_clock_inverters

# Build the trees of clk, in_clk, ring_clk and clk_div2
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8
# sinks at most and the trunks get a buffer every 100 um. The trees carry no
# non-default rule, because repair_timing stops on one later (ODB-0445).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
puts "clock trees built"

# Drive the datapath clock gate from the clock pad
# The tree builder takes the gate for a sink of the SRAM gates' tree and
# balances nothing below it, so its registers came about 2 ns after the
# ungated ones. Beside the pad, on the pad's own net, the gate's tree lands
# within 0.1 ns of the ungated register tree.
set gate [$block findInst u_core.u_datapath_clock_gate.gate_cell]
if {$gate eq "NULL"} {
  fail "no datapath clock gate"
}
set gate_clock [$gate findITerm CLK]
set root_driver [[$gate_clock getNet] getFirstOutput]
while {[string match sg13g2_buf* [[[$root_driver getInst] getMaster] getName]]} {
  set root_driver [[[[$root_driver getInst] findITerm A] getNet] getFirstOutput]
}
$gate_clock disconnect
$gate_clock connect [$root_driver getNet]
set core [$block getCoreArea]
lassign [$root_driver getAvgXY] found x y
set x [expr {min(max($x, [$core xMin] + 10000), [$core xMax] - 10000)}]
set y [expr {min(max($y, [$core yMin] + 10000), [$core yMax] - 10000)}]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
puts "datapath clock gate on [[$root_driver getNet] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"

# Buffer long clock wires
# The tree builder can hang a register on a trunk net far from its driver
# (run 7: 590 um on clknet_8_109_0, 165.79 ps at typical), so clock nets get a
# buffer every 200 um.
repair_clock_nets -max_wire_length 200
puts "long clock nets buffered"

# Read the constraints again on the built tree
read_constraints 1

# Legalize the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "tree buffers placed"

# Report latency and skew at both corners
set reports $flow_dir/reports
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/8_latency.rpt
report_clock_skew -setup -corner slow > $reports/8_skew.rpt
report_clock_skew -setup -corner fast >> $reports/8_skew.rpt
puts [exec cat $reports/8_skew.rpt]

# Report clock pins over the typical-corner slew limit of 150 ps at slow
set_max_transition 0.15 -clock_path [all_clocks]
report_check_types -max_slew -violators > $reports/8_clock_slew.rpt
# The report lists data pins over their own limits too (pads and scan enables
# before repair); only pins on clock nets are counted here.
set clock_slew_pins 0
foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*VIOLATED} [exec cat $reports/8_clock_slew.rpt]] {
  # The report prints bus indices bare; the database keeps them escaped
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "slew report names $pin, which is neither an instance pin nor a port"
    }
    set net [$bterm getNet]
  } else {
    set net [$iterm getNet]
  }
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr clock_slew_pins
  }
}
puts "clock pins over 150 ps at either corner: $clock_slew_pins"

# Compare each macro clock with the clocks of its read registers
# The macro's clock may arrive at most 0.9 ns after its read registers' clock,
# because that is all the 1024x32's clock to output leaves of the period.
source flow/scripts/clock_arrival.tcl
set late_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
    set macro_arrival [clock_arrival [$inst getName]/${port}_ADDR\[0\]]
    set register_arrivals [read_register_arrivals $inst $port]
    if {[llength $register_arrivals] == 0} continue
    set earliest [tcl::mathfunc::min {*}$register_arrivals]
    set lead [expr {$macro_arrival - $earliest}]
    puts [format "  %-40s %s_CLK %.3f ns, read registers %.3f to %.3f ns, macro late by %.3f ns" [$inst getName] \
      $port $macro_arrival $earliest [tcl::mathfunc::max {*}$register_arrivals] $lead]
    if {$lead > 0.9} {
      incr late_macros
    }
  }
}
if {$late_macros > 0} {
  fail "$late_macros macro clocks arrive over 0.9 ns after their read registers"
}

# Report the port registers against the mean arrival of their clock
puts "port registers"
report_port_registers clk {out_valid out_data* out_ready} 0.3
report_port_registers in_clk {in_valid in_data* in_ready} 0.3
report_port_registers ring_clk {ring_sync_in ring_data_in ring_sync_out ring_data_out irq bist_done bist_fail} 0.3

# Report timing on the tree, before repair
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "tree worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end > $reports/8_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end > $reports/8_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -format end > $reports/8_hold_slow.rpt

write_db $flow_dir/8_cts.odb
puts "wrote $flow_dir/8_cts.odb"
