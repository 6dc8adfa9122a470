# Timing ECO on the routed design

# Each run repairs one mode: func first, then hold in shift, whose chains and
# input ports the functional constraints do not time.
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
set mode $::env(ECO_MODE)
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set stem 13_eco_${mode}[expr {$pass > 1 ? $pass : ""}]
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
  eco_extract $flow_dir/$stem
  puts "wrote the parasitics of [file tail $::env(ECO_INPUT)]"
  exit
}
read_spef -corner slow $flow_dir/${stem}_max.spef
read_spef -corner fast $flow_dir/${stem}_min.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/${stem}_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/${stem}_hold_before.rpt
puts [format "routed worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical_before.rpt

eco_begin

# Repair slew, capacitance, setup and hold on the routes
# Pin swaps, clones and buffer removal change nets on cells that keep their
# master and place, so they are left out, and the cleared wires below then
# cover every net that changed.
global_route -start_incremental

# Delay the clocks of registers that capture a late macro clock
# A macro port's gated clock can reach the macro well after the registers that
# capture its outputs (run 12: the differential-state SRAM's port B, 0.59 ns
# after its BIST collar), and a data path of one or two gates leaves nothing
# for repair_timing to gain. Each register whose setup slack from a macro
# output is under the margin gets buffers on its clock pin, in clusters of at
# most 8 registers on one clock net, about 0.12 ns each at slow, enough to
# bring it 0.10 ns over. The hold repair below and in shift covers the paths
# that the later clock makes shorter.
if {$mode eq "func" && $pass == 1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set late {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 0.05] {
    set start_cell [get_cells -of_objects [get_property $path_end startpoint]]
    if {![[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} continue
    lappend late [list [get_cells -of_objects [get_property $path_end endpoint]] [expr {0.10 - [get_property $path_end slack]}]]
  }
  set clusters [dict create]
  foreach item $late {
    lassign $item cell need
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    dict lappend clusters [get_full_name [get_nets -of_objects $clock_pin]] [list $need $clock_pin [sta::sta_to_db_inst $cell]]
  }
  set skew_buffers 0
  foreach clock_net [dict keys $clusters] {
    set members [lsort -real -decreasing -index 0 [dict get $clusters $clock_net]]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set cluster [lrange $members $first [expr {$first + 7}]]
      set stages [expr {min(4, int(ceil([lindex $cluster 0 0] / 0.12)))}]
      set pins {}
      set x 0
      set y 0
      foreach member $cluster {
        lassign $member need pin inst
        lappend pins $pin
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set location [list [expr {$x / double([llength $cluster] * $dbu)}] [expr {$y / double([llength $cluster] * $dbu)}]]
      set net [get_nets $clock_net]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $pins -location $location \
          -buffer_name eco_skew_buf_$skew_buffers -net_name eco_skew_net_$skew_buffers
        set net [get_nets -of_objects [lindex $pins 0]]
        [sta::sta_to_db_net $net] setSigType CLOCK
        incr skew_buffers
      }
      puts [format "delayed %d registers on %s by %d buffers, the worst %.3f ns short of a 0.10 ns slack" \
        [llength $cluster] $clock_net $stages [lindex $cluster 0 0]]
    }
  }
  puts "[llength $late] registers after macro outputs delayed with $skew_buffers buffers"

  # Bring the clk port registers to the clock's mean arrival
  # Port budgets count from the mean arrival at the registers, and the clocks
  # check holds each port register within 0.5 ns of it (scripts/check_clocks.tcl
  # within 0.3 ns). The tree builder left the transmit port's registers early
  # (run 12b: out_valid 0.73 ns before the mean of 4.61 ns at slow, 18 of 18
  # over). Each port register more than 0.20 ns early gets buffers on its
  # clock pin, in clusters of at most 8 on one clock net, one stage at a time
  # until the cluster's earliest register is within 0.06 ns of the mean. The
  # release target is 0.3 ns with no such buffer, and 0.20 ns leaves a margin
  # for the later stages' clock changes; at 0.10 ns run 21's routed ECO put 3
  # buffers on transmit port registers 0.105 ns early, and the own check
  # failed on them. The
  # hold repair below and in shift covers the paths that the later clock makes
  # shorter; the output budgets lose what the registers gain.
  set skew_before $skew_buffers
  set sums 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    if {[llength [get_property $pin clocks]] != 1 || [get_full_name [get_property $pin clocks]] ne "clk"} continue
    set sums [expr {$sums + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sums / $count}]
  set port_regs {}
  # The port lists of scripts/check_clocks.tcl; registers of other clocks are
  # left out below
  set inputs [get_ports {in_valid in_data[*] out_ready ring_sync_in ring_data_in}]
  set outputs [get_ports {in_ready out_valid out_data[*] ring_sync_out ring_data_out irq bist_done bist_fail}]
  # Each search's path ends are read before the next search frees them
  set points {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend points [get_full_name [get_property $path_end endpoint]]
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
    lappend points [get_full_name [get_property $path_end startpoint]]
  }
  foreach point [lsort -unique $points] {
    if {[get_ports -quiet $point] ne ""} continue
    set cell [get_cells -of_objects [get_pins $point]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {$clock_pin eq "" || [llength [get_property $clock_pin clocks]] != 1} continue
    if {[get_full_name [get_property $clock_pin clocks]] ne "clk"} continue
    lappend port_regs [get_full_name $clock_pin]
  }
  set port_regs [lsort -unique $port_regs]
  puts [format "clk mean arrival %.3f ns over %d registers; %d port registers" $mean $count [llength $port_regs]]
  set clusters [dict create]
  foreach name $port_regs {
    set pin [get_pins $name]
    set early [expr {$mean - [get_property $pin arrival_max_rise]}]
    puts [format "  %s %+.3f ns from the mean" $name [expr {-$early}]]
    if {$early <= 0.20} continue
    dict lappend clusters [get_full_name [get_nets -of_objects $pin]] [list $early $pin]
  }
  foreach clock_net [dict keys $clusters] {
    set members [lsort -real -decreasing -index 0 [dict get $clusters $clock_net]]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set cluster [lrange $members $first [expr {$first + 7}]]
      set pins {}
      set x 0
      set y 0
      foreach member $cluster {
        set pin [lindex $member 1]
        lappend pins $pin
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set location [list [expr {$x / double([llength $cluster] * $dbu)}] [expr {$y / double([llength $cluster] * $dbu)}]]
      set stages 0
      while {$stages < 10} {
        set earliest 1e9
        foreach pin $pins {
          set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
        }
        if {$earliest >= $mean - 0.06} break
        set net [get_nets -of_objects [lindex $pins 0]]
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $pins -location $location \
          -buffer_name eco_skew_buf_$skew_buffers -net_name eco_skew_net_$skew_buffers
        [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
        incr skew_buffers
        incr stages
      }
      set earliest 1e9
      foreach pin $pins {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
      }
      puts [format "delayed %d port registers on %s by %d buffers, the earliest now %+.3f ns from the mean" \
        [llength $cluster] $clock_net $stages [expr {$earliest - $mean}]]
    }
  }
  puts "port registers of clk delayed with [expr {$skew_buffers - $skew_before}] buffers"
}

# Cut the wires that the routing stage's antenna rounds left over the ratio
# A diode that the router joins on a higher layer does not protect the layer
# below it: on the development build after run 17 a 290 um Metal2 run along
# the core's west edge between two hold cells of a scan path read a ratio of
# 531 against 200, with two diodes beside the gate, through every later
# round. Each such signal net gets buffers spaced evenly between its driver
# and the gate, enough that each run of the worst layer stays under three
# quarters of the limit, and the repairs below time them.
if {$mode eq "func" && $pass == 1} {
  set antenna_report $reports/13_antennas.rpt
  if {![file exists $antenna_report]} {
    fail "no antenna report of the routing stage, $antenna_report"
  }
  set antenna_net ""
  set antenna_cuts [dict create]
  foreach line [split [exec cat $antenna_report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> antenna_net]} {
      set antenna_pin ""
      set ratio 0.0
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> antenna_pin]} {
      set ratio 0.0
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\) \(VIOLATED\)} $line -> limit]} {
      set count [expr {int(ceil($ratio / (0.75 * $limit))) - 1}]
      set key [list $antenna_net $antenna_pin]
      if {![dict exists $antenna_cuts $key] || [dict get $antenna_cuts $key] < $count} {
        dict set antenna_cuts $key $count
      }
    }
  }
  set antenna_buffers 0
  dict for {key count} $antenna_cuts {
    lassign $key net_name pin_name
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      puts "left $net_name: not a signal net"
      continue
    }
    set driver [$db_net getFirstOutput]
    set sink [get_pins -quiet $pin_name]
    if {$driver eq "NULL" || $sink eq ""} {
      fail "antenna net $net_name has no driver or no pin $pin_name"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[sta::sta_to_db_pin $sink] getAvgXY] found sink_x sink_y
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set location [list [expr {($driver_x + ($sink_x - $driver_x) * $fraction) / $dbu}] \
        [expr {($driver_y + ($sink_y - $driver_y) * $fraction) / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $sink] -location $location \
        -buffer_name eco_antenna_buf_$antenna_buffers -net_name eco_antenna_net_$antenna_buffers
      # The next buffer drives this one
      set buffer_output [lindex [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"] 0]
      set sink [get_pins [get_full_name [get_cells -of_objects $buffer_output]]/A]
      incr antenna_buffers
    }
    puts "cut $net_name with $count buffers for the ratio at $pin_name"
  }
  puts "[dict size $antenna_cuts] antenna pins cut off with $antenna_buffers buffers"
}

# Repair the design in the first func pass alone
# repair_design times the nets that it builds on wire-load models (EST-0027),
# so the first pass's own setup figure is optimistic (run 12: +0.045 ns in the
# stage, -0.505 ns on its extracted routes, through buf_1 cells that it had put
# on long nets). A second func pass repairs setup again on the extraction of
# the first pass's routes.
# Setup is repaired to 0.2 ns, not 0.05, because a margin of 0.05 left the
# transposer's bit_index select chain on buf_1 cells at +0.060 ns in sign-off
# (run 15), and the passes after this one lose up to 0.02 ns.
set setup_margin 0.2
if {$mode eq "func"} {
  if {$pass == 1} {
    unset_case_analysis [get_ports test_mode]
    repair_design -max_wire_length $::max_wire_length
    set_case_analysis 0 [get_ports test_mode]
  }
  repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Legalize, route and put the decap back
eco_end $reports $stem
eco_route $reports $stem
report_design_area

write_db $::env(ECO_OUTPUT)
puts "wrote $::env(ECO_OUTPUT)"
