# Clock tree

source flow/scripts/load.tcl
source flow/scripts/clock_regions.tcl
source flow/scripts/clock_arrival.tcl
load_stage $flow_dir/7_detail.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set bounds [clock_region_bounds $block]
set reports $flow_dir/reports
file mkdir $reports

# Clone clock inverters next to their registers
repair_clock_inverters

# Read the macro ports' slacks on ideal clocks
# Each SRAM port's clock is set early by an interval of its own, half the
# difference between the setup slack into the port and the slack of its read
# paths, so that both end with the same margin. The decoder's state SRAM gets
# none, because its address path closes the decoder's context loop.
set max_lead 0.7
set port_leads [dict create]
puts "macro port intervals from ideal-clock slacks at slow"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
    set read_slack ""
    foreach path_end [find_timing_paths -from [get_pins $name/${port}_CLK] -path_delay max -corner slow] {
      set read_slack [get_property $path_end slack]
    }
    set input_pins [get_pins -quiet $name/${port}_* -filter "direction == input"]
    set input_slack ""
    foreach path_end [find_timing_paths -to $input_pins -path_delay max -corner slow] {
      set input_slack [get_property $path_end slack]
    }
    if {$read_slack eq "" || $input_slack eq ""} {
      set lead 0.0
    } elseif {[string match *u_decoder_sram* $name]} {
      set lead 0.0
    } else {
      set lead [expr {min($max_lead, max(0.0, ($input_slack - $read_slack) / 2.0))}]
    }
    dict set port_leads $name/$port $lead
    puts [format "  %-40s %s read slack %7s, input slack %7s, clock %.3f ns early" $name $port \
      [expr {$read_slack eq "" ? "none" : [format %.3f $read_slack]}] \
      [expr {$input_slack eq "" ? "none" : [format %.3f $input_slack]}] $lead]
  }
}

# Find the clock pad's net and the datapath gate
set pad_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inward [[$iterm getInst] findITerm p2c]
  if {$inward ne "NULL"} {
    set pad_net [$inward getNet]
    set pad_inst [$iterm getInst]
  }
}
if {$pad_net eq ""} {
  fail "no clock pad found on the clk port"
}
set gate [$block findInst u_core.u_datapath_clock_gate.gate_cell]
if {$gate eq "NULL"} {
  fail "no datapath clock gate"
}
set gated_net [[$gate findITerm GCLK] getNet]
puts "clock pad [$pad_inst getName] drives [$pad_net getName]; datapath gate drives [$gated_net getName]"

# Look up a database pin's timer pin and place
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc iterm_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Put a buffer ahead of some loads of a net and return it
# insert_buffer may append a number to the names that it is given, so the
# buffer is found as the new driver of the loads. With several loads it puts
# the buffer among them whatever location it is given, so the buffer is moved
# to its location afterwards.
proc insert_driver {net pins cell location name} {
  if {[llength $pins] > 1} {
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
  } else {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
  }
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
  $new_net setSigType CLOCK
  set buffer [[$new_net getFirstOutput] getInst]
  lassign $location x y
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sort the clock sinks by region
set gated [dict create]
set ungated [dict create]
set macro_gates {}
set muxes {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  dict lappend gated [clock_tap_group $bounds {*}[iterm_location $iterm]] $iterm
}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate} continue
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match *lgcp* $master]} {
    lappend macro_gates $iterm
  } elseif {[string match *mux* $master]} {
    lappend muxes $iterm
  } else {
    dict lappend ungated [clock_tap_group $bounds {*}[iterm_location $iterm]] $iterm
  }
}

# Find the nearest point off the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1}] [expr {[$box yMin] / double($dbu) - 1}] \
    [expr {[$box xMax] / double($dbu) + 1}] [expr {[$box yMax] / double($dbu) + 1}]]
}
proc off_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Put each SRAM port gate beside its macro's clock pin
# The gate is an sg13g2_slgcp_1, and 60 um of wire to the macro's two clock
# pins took its slew to 0.18 ns at slow.
foreach iterm $macro_gates {
  set gate_inst [$iterm getInst]
  foreach output [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if {![regexp {^[AB]_CLK$} [[$output getMTerm] getName]]} continue
    set box [$output getBBox]
    lassign [off_macros [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]] x y
    $gate_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate_inst setPlacementStatus PLACED
  }
}

# Move each clock multiplexer to the centre of its registers
# The placer leaves the ring clock's multiplexer 750 um from its registers.
# At their centre its own tree stays short, and the long wires before it get
# trunk stages below.
proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach iterm $muxes {
  set mux_inst [$iterm getInst]
  lassign [off_macros {*}[load_centre [[$mux_inst findITerm X] getNet]]] x y
  $mux_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $mux_inst setPlacementStatus PLACED
  puts [format "  %s moved to %.0f %.0f um" [$mux_inst getName] $x $y]
}

# Place each region's tap at the centre of its sinks
# A tap that falls on a macro moves just past its nearest edge, and the
# legalizer then takes it out of the keep-out.
set taps [dict create]
foreach region $clock_tap_groups {
  set members {}
  if {[dict exists $gated $region]} {
    lappend members {*}[dict get $gated $region]
  }
  if {[dict exists $ungated $region]} {
    lappend members {*}[dict get $ungated $region]
  }
  if {[llength $members] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set taps $region [off_macros [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  puts [format "  %-7s %5d gated, %4d ungated sinks, tap at %.0f %.0f um" $region \
    [expr {[dict exists $gated $region] ? [llength [dict get $gated $region]] : 0}] \
    [expr {[dict exists $ungated $region] ? [llength [dict get $ungated $region]] : 0}] {*}[dict get $taps $region]]
}

# Give each region its own datapath gate beside its tap
# Every clone takes the gate's enable and test enable, so the datapath clock
# stops and starts on the same edges in every region. An sg13g2_buf_4 after
# each clone drives the root of the region's gated tree, because the gate's
# own output is too weak for an sg13g2_buf_16 within the slew limit.
set largest ""
foreach region [dict keys $gated] {
  if {$largest eq "" || [llength [dict get $gated $region]] > [llength [dict get $gated $largest]]} {
    set largest $region
  }
}
set clones [dict create]
set pairs {}
foreach region [dict keys $gated] {
  lassign [dict get $taps $region] x y
  if {$region eq $largest} {
    set clone $gate
    set net $gated_net
  } else {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $pad_net
    set net [odb::dbNet_create $block u_core.datapath_clk_$region]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm [dict get $gated $region] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $clone setLocation [expr {round(($x + 4) * $dbu)}] [expr {round($y * $dbu)}]
  $clone setPlacementStatus PLACED
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  set root_buffer [insert_driver $net $pins sg13g2_buf_4 [list [expr {$x + 8}] $y] clk_gated_$region]
  lappend pairs [list $clone $root_buffer]
  set net [[$root_buffer findITerm X] getNet]
  dict set clones $region [list $clone $net]
  puts "  datapath gate [$clone getName] drives [$net getName], [llength [dict get $gated $region]] registers"
}

# Root each region's ungated registers on a buffer of their own
# The tree builder skips a net whose driver is one of its own buffer cells, so
# this root and the one after each gate clone are sg13g2_buf_4, which it does
# not use. A clock multiplexer's root is an sg13g2_buf_2, the lighter load for
# the multiplexer's output.
set ungated_roots [dict create]
foreach region [dict keys $ungated] {
  lassign [dict get $taps $region] x y
  set pins {}
  foreach iterm [dict get $ungated $region] {
    lappend pins [sta_pin $iterm]
  }
  dict set ungated_roots $region [insert_driver $pad_net $pins sg13g2_buf_4 [list [expr {$x - 4}] $y] clk_ungated_$region]
}

# Hang the branch roots of each region on its tap
# The tap feeds the region's gate clone, its ungated root, and the SRAM port
# gates and clock multiplexers that lie in it.
set tap_loads [dict create]
foreach region [dict keys $clones] {
  dict lappend tap_loads $region [[lindex [dict get $clones $region] 0] findITerm CLK]
}
foreach region [dict keys $ungated_roots] {
  dict lappend tap_loads $region [[dict get $ungated_roots $region] findITerm A]
}
foreach iterm [concat $macro_gates $muxes] {
  dict lappend tap_loads [clock_tap_group $bounds {*}[iterm_location $iterm]] $iterm
}
set tap_buffers [dict create]
foreach region [dict keys $tap_loads] {
  if {![dict exists $taps $region]} {
    fail "clock sinks in the $region region, which has no tap"
  }
  set pins {}
  foreach iterm [dict get $tap_loads $region] {
    lappend pins [sta_pin $iterm]
  }
  dict set tap_buffers $region [insert_driver $pad_net $pins sg13g2_buf_16 [dict get $taps $region] clk_tap_$region]
}

# Build the trunk from the pad to a hub below the column
# A 760 um stage of sg13g2_buf_16 reads 0.124 ns at slow on the fitted clock
# wire, whose resistance binds before its capacitance does, so stages are cut
# at 700 um to stay under the 150 ps clock slew limit.
set stage_length 700.0

# Measure and walk a path of corner points
proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
proc path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $run && $run > 0} {
      set part [expr {$distance / $run}]
      return [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
    }
    set distance [expr {$distance - $run}]
  }
  return [lindex $points end]
}
proc on_macro {x y} {
  return [expr {[off_macros $x $y] ne [list $x $y]}]
}
proc over_macros {points} {
  set over 0.0
  set length [path_length $points]
  for {set distance 0.0} {$distance <= $length} {set distance [expr {$distance + 5.0}]} {
    if {[on_macro {*}[path_point $points $distance]]} {
      set over [expr {$over + 5.0}]
    }
  }
  return $over
}

# Choose each path round the macros
# The macros take every layer but Metal5, which runs east to west, so a wire
# laid north to south over the column is routed round it: run 15's first
# start had its trunk cross the column and read up to 0.33 ns there at slow.
# A path is the shortest of an L either way and a detour through a corridor
# 40 um beside the column that crosses the least macro.
set west_corridor [expr {[dict get $bounds column_west] - 40}]
set east_corridor [expr {[dict get $bounds column_east] + 40}]
proc choose_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach x [list $::west_corridor $::east_corridor] {
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  return [best_path $candidates over_macros]
}

# The candidate path that crosses the least macro, then the shortest
proc best_path {candidates measure} {
  set best {}
  foreach path $candidates {
    set score [list [$measure $path] [path_length $path]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $path]
    }
  }
  return [lindex $best 2]
}

# Cut a trunk wire into stages, from its load back to its driver
# A repeater that would fall on a macro slides back along the path to the
# first free point.
proc add_repeaters {load points prefix} {
  set length [path_length $points]
  set count [expr {int(ceil($length / $::stage_length)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($count + 1)}]
    lassign [path_point $points $distance] x y
    while {[on_macro $x $y] && $distance > 0} {
      set distance [expr {$distance - 5.0}]
      lassign [path_point $points $distance] x y
    }
    set repeater [insert_driver [$load getNet] [sta_pin $load] sg13g2_buf_16 [list $x $y] ${prefix}_$index]
    set load [$repeater findITerm A]
  }
  return $load
}

# Put the hub in the south strip, below the column
set hub [list [expr {([$core xMin] + [$core xMax]) / (2.0 * $dbu)}] \
  [expr {([$core yMin] / double($dbu) + [dict get $bounds south_edge]) / 2.0}]]
puts [format "clock hub at %.0f %.0f um" {*}$hub]

# Drive each spoke from the hub
foreach region [dict keys $tap_loads] {
  set tap_input [[dict get $tap_buffers $region] findITerm A]
  set tap_location [dict get $taps $region]
  if {[path_length [list $hub $tap_location]] < $stage_length / 4} continue
  set path [choose_path $hub $tap_location]
  puts [format "  spoke to %s: %.0f um, %.0f um over macros" $region [path_length $path] [over_macros $path]]
  set load [add_repeaters $tap_input $path clk_spoke_$region]
  insert_driver $pad_net [sta_pin $load] sg13g2_buf_16 $hub clk_spoke_$region
}

# Drive the hub from the pad
# The pad's output is weak, so an sg13g2_buf_2 beside the root takes it.
set hub_loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend hub_loads [sta_pin $iterm]
  }
}
set hub_buffer [insert_driver $pad_net $hub_loads sg13g2_buf_16 $hub clk_hub]
lassign [$pad_inst getLocation] pad_x pad_y
set root [list [expr {$pad_x / double($dbu) + 40}] [expr {[$core yMin] / double($dbu) + 4}]]
set load [add_repeaters [$hub_buffer findITerm A] [choose_path $root $hub] clk_trunk]
set root_buffer [insert_driver $pad_net [sta_pin $load] sg13g2_buf_16 $root clk_root]
set pad_buffer [insert_driver $pad_net [sta_pin [$root_buffer findITerm A]] sg13g2_buf_2 $root clk_pad]
lappend pairs [list $pad_buffer $root_buffer]

# Feed far branch roots through trunk stages of their own
# The SRAM port gates and the ring clock multiplexer stand beside their
# macros, up to 900 um from the east tap. Each root over a quarter stage from
# its tap gets a driver at the tap and repeaters on the way, so that the tap
# drives only short wires.
set feeds 0
foreach region [dict keys $tap_loads] {
  set tap_location [dict get $taps $region]
  set tap_net [[[dict get $tap_buffers $region] findITerm X] getNet]
  foreach iterm [dict get $tap_loads $region] {
    set location [iterm_location $iterm]
    if {[path_length [list $tap_location $location]] < $stage_length / 4} continue
    set load [add_repeaters $iterm [choose_path $tap_location $location] clk_feed_$feeds]
    insert_driver $tap_net [sta_pin $load] sg13g2_buf_16 $tap_location clk_feed_$feeds
    incr feeds
  }
}
puts "trunk built, $feeds far branch roots fed from their taps"

# Build trunks from the in_clk and ring_clk pads to their multiplexers
# Each starts on the core's edge in front of its pad and ends on an
# sg13g2_buf_4 beside its multiplexer, whose output slew follows its input's.
foreach iterm $muxes {
  set input [[$iterm getInst] findITerm A0]
  set pad_output [[$input getNet] getFirstOutput]
  set pad_box [[$pad_output getInst] getBBox]
  set start [list \
    [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2.0, [$core xMin] + 4000), [$core xMax] - 4000) / $dbu}] \
    [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2.0, [$core yMin] + 4000), [$core yMax] - 4000) / $dbu}]]
  set name [regsub {^u_pad_[a-z]+_} [[$pad_output getInst] getName] {}]
  set mux_buffer [insert_driver [$input getNet] [sta_pin $input] sg13g2_buf_4 [iterm_location $input] clk_${name}_mux]
  set path [choose_path $start [iterm_location $input]]
  set load [add_repeaters [$mux_buffer findITerm A] $path clk_${name}_trunk]
  set root_buffer [insert_driver [$input getNet] [sta_pin $load] sg13g2_buf_16 $start clk_${name}_root]
  set pad_buffer [insert_driver [$input getNet] [sta_pin [$root_buffer findITerm A]] sg13g2_buf_2 $start clk_${name}_pad]
  lappend pairs [list $pad_buffer $root_buffer]
  puts [format "  %s trunk from %.0f %.0f um, %.0f um, %.0f um over macros" $name {*}$start [path_length $path] \
    [over_macros $path]]
}

# Build the leaf trees below the taps
# Leaves take at most 8 sinks, the kit's fanout limit, on sg13g2_buf_8, the
# smallest buffer that the tree builder finds within the slew limit at slow
# for a cluster 60 um across. The levels above them span up to 900 um in the
# east region and take sg13g2_buf_16, since sg13g2_buf_8 left nets of 500 to
# 960 um at 0.15 to 0.21 ns. The trees carry no non-default rule, because
# repair_timing stops on one later (ODB-0445).
set leaf_nets {}
foreach region [dict keys $clones] {
  lappend leaf_nets [[lindex [dict get $clones $region] 1] getName]
}
foreach region [dict keys $ungated_roots] {
  lappend leaf_nets [[[[dict get $ungated_roots $region] findITerm X] getNet] getName]
}
foreach mux $muxes {
  set output_net [[[$mux getInst] findITerm X] getNet]
  set pins {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  set root_buffer [insert_driver $output_net $pins sg13g2_buf_2 [iterm_location $mux] clk_[string map {. _} [$output_net getName]]]
  lappend pairs [list [$mux getInst] $root_buffer]
  lappend leaf_nets [[[$root_buffer findITerm X] getNet] getName]
}
puts "leaf trees on $leaf_nets"
clock_tree_synthesis -clk_nets $leaf_nets -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
  -dont_use_dummy_load
puts "leaf trees built"

# Put each weak driver's buffer back beside it
# The tree builder moves the buffer that drives a tree's net to the tree's
# root, up to 180 um from a gate clone, whose output then missed the slew
# limit. Each buffer goes back to its driver and the legalizer puts it on the
# nearest free site.
foreach pair $pairs {
  lassign $pair driver buffer
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

# Split tree nets over the kit's fanout limit
# The tree builder drives up to 16 leaf clusters from the root of a small
# tree. Their loads go to buffers of at most 8 each, in order along x.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [iterm_location $iterm] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -real -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item [lrange $loads $first [expr {$first + $size - 1}]] {
      set iterm [lindex $item 1]
      lappend pins [sta_pin $iterm]
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_driver $net $pins sg13g2_buf_16 [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] clk_split_$split
    incr split
  }
}
puts "tree nets split with $split buffers"

# Give registers that skip a tree level a leaf buffer of their own
# The tree builder leaves a cluster of one sink without a leaf buffer, and a
# sparse cluster's registers may hang on an upper level beside the leaf
# buffers of its other clusters, so their clocks arrive a buffer early. Run
# 19's routes had two such registers of the west gated tree at 2.729 and
# 2.735 ns, against 2.844 ns for the earliest behind a leaf buffer, and ten on
# the east ungated tree at 2.826 to 2.945 ns, against 3.037 ns for that
# tree's mean; a port register among them took a delay buffer in the ECO.
# The registers on a tree net that also drives buffers go, in groups of up to
# 8 within 60 um along x, behind an sg13g2_buf_8 at each group's centre, the
# cell of the tree's leaves.
set leveled 0
set leveled_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [list [lindex [iterm_location $iterm] 0] $iterm]
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} continue
  set registers [lsort -real -index 0 $registers]
  while {[llength $registers] > 0} {
    set first [iterm_location [lindex $registers 0 1]]
    set group {}
    set rest {}
    foreach item $registers {
      lassign [iterm_location [lindex $item 1]] x y
      if {[llength $group] < 8 && abs($x - [lindex $first 0]) + abs($y - [lindex $first 1]) <= 60} {
        lappend group [lindex $item 1]
      } else {
        lappend rest $item
      }
    }
    set registers $rest
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lappend pins [sta_pin $iterm]
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_driver $net $pins sg13g2_buf_8 [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] \
      clk_level_$leveled
    incr leveled
    incr leveled_registers [llength $pins]
  }
}
puts "$leveled_registers registers that skipped a tree level put behind $leveled leaf buffers"

# Legalize the tree and time it
set_placement_padding -global -left 1 -right 1
detailed_placement
read_constraints 1
estimate_parasitics -placement

# Take tree loads off wires that cross a macro
# The tree builder clusters and places by straight distance, so a leaf can
# take a sink on an SRAM's far side and a branch buffer can stand across an
# SRAM from its loads. The router then runs the wire round the SRAM's end:
# the development build after run 17 had a leaf at y 1,071 um with a spare
# flip-flop in the 22 um channel at y 1,435 um (0.372 ns on the routes), and
# two branches of the west gated tree across the decoder's SRAM (0.150 and
# 0.161 ns). A register or buffer load that no L-shaped path from its driver
# reaches clear of the macros, and whose path round them is over 150 um
# longer than the straight one, is grouped with its net's other such loads
# within 60 um. The group moves to a tree net of the same root (the pad, a
# clock gate or a multiplexer) with room for it: one of its own depth whose
# driver reaches it clear of the macros within 150 um, or one a level up that
# reaches it clear within 700 um, through an sg13g2_buf_8 or sg13g2_buf_16
# halfway along. Either way the group keeps its levels. Of those nets it
# takes the one whose estimated arrival is nearest the arrival it leaves, if
# that is within 0.05 ns. A net of another branch (another region's ungated
# root, or another gate clone) takes a group only through a buffer, and that
# buffer becomes a branch of its own, delayed to the target with the others:
# run 19's tree moved three spare flip-flops of the column's south ungated
# branch to the west one before the branches were delayed, and on the routes
# they arrived at 2.768 to 2.819 ns against that branch's 3.145 ns. A group of buffers that no such net takes gets a
# buffer of its own, fed along the shortest path round the macros in stages
# of at most 700 um, and its subtree a level more. A group of registers that
# no such net takes is left to the electrical ECO, which feeds it on the
# routes.
proc segment_over_macros {x0 y0 x1 y1} {
  set over 0.0
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set low_x [expr {max(min($x0, $x1), $left)}]
    set high_x [expr {min(max($x0, $x1), $right)}]
    set low_y [expr {max(min($y0, $y1), $bottom)}]
    set high_y [expr {min(max($y0, $y1), $top)}]
    if {$low_x < $high_x || ($x0 == $x1 && $x0 > $left && $x0 < $right)} {
      if {$low_y < $high_y || ($y0 == $y1 && $y0 > $bottom && $y0 < $top)} {
        set over [expr {$over + max($high_x - $low_x, 0.0) + max($high_y - $low_y, 0.0)}]
      }
    }
  }
  return $over
}
proc path_over_macros {points} {
  set over 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set over [expr {$over + [segment_over_macros {*}$from {*}$to]}]
  }
  return $over
}

# The clear L-shaped path between two points, or none
proc clear_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set path [list $from $corner $to]
    if {[path_over_macros $path] == 0.0} {
      return $path
    }
  }
  return {}
}

# The shortest path round the macros: an L either way, or a detour past a
# side of one macro
proc detour_path {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    foreach x [list [expr {$left - 10}] [expr {$right + 10}]] {
      lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
    }
    foreach y [list [expr {$bottom - 10}] [expr {$top + 10}]] {
      lappend candidates [list $from [list $x0 $y] [list $x1 $y] $to]
    }
  }
  return [best_path $candidates path_over_macros]
}

# A tree net's root (the first cell above it that is not a buffer) and depth
proc tree_root {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $depth]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    incr depth
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" $depth]
    }
  }
}
# A tree net's branch: the region's ungated root buffer or the first cell
# above it that is not a buffer (a gate clone or a multiplexer)
proc tree_branch {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_ungated_* [$inst getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}
proc movable_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] && [[$iterm getMTerm] getName] eq "A"} {
    return buffer
  }
  if {[string match sg13g2_*df* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    return register
  }
  return ""
}

set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  lassign [tree_root $net] root depth
  dict set tree_nets [$net getName] [list $root $depth [iterm_location $driver] $loads \
    [get_property [sta_pin $driver] arrival_max_rise]]
}
set groups {}
dict for {name entry} $tree_nets {
  lassign $entry root depth driver_point
  if {$root eq ""} continue
  set far {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [movable_load $iterm]
    set point [iterm_location $iterm]
    if {$kind eq "" || [clear_path $driver_point $point] ne {}} continue
    set straight [expr {abs([lindex $point 0] - [lindex $driver_point 0]) + abs([lindex $point 1] - [lindex $driver_point 1])}]
    if {[path_length [detour_path $driver_point $point]] - $straight <= 250} continue
    lappend far [list $iterm $kind]
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first kind
    set first_point [iterm_location $first]
    set group {}
    set rest {}
    foreach item $far {
      lassign [iterm_location [lindex $item 0]] x y
      if {[lindex $item 1] eq $kind && abs($x - [lindex $first_point 0]) + abs($y - [lindex $first_point 1]) <= 60} {
        lappend group [lindex $item 0]
      } else {
        lappend rest $item
      }
    }
    set far $rest
    lappend groups [list $name $kind $group]
  }
}
puts "[llength $groups] groups of tree loads behind a macro from their drivers"

set moved_groups 0
set crossed {}
set fed_groups 0
set detoured_groups 0
set left_groups 0
foreach item $groups {
  lassign $item name kind group
  lassign [dict get $tree_nets $name] root depth driver_point loads arrival
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  set names {}
  foreach iterm $group {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [sta_pin $iterm]
    lappend names [[$iterm getInst] getName]
  }
  set centre [off_macros [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

  # Choose the net that takes the group
  set best ""
  set best_cost 1e9
  dict for {other entry} $tree_nets {
    lassign $entry other_root other_depth other_point other_loads other_arrival
    if {$other eq $name || $other_root ne $root} continue
    set path [clear_path $other_point $centre]
    if {$path eq {}} continue
    set length [path_length $path]
    set through [expr {$length > 150}]
    if {$length > 700 || $other_depth != $depth - $through} continue
    if {$other_loads + ($through ? 1 : [llength $group]) > 8} continue
    if {!$through && [tree_branch [$block findNet $other]] ne [tree_branch [$block findNet $name]]} continue
    set cost [expr {abs($other_arrival + ($through ? 0.07 : 0.0) - $arrival)}]
    if {$cost <= 0.05 && $cost < $best_cost} {
      set best $other
      set best_cost $cost
      set best_path $path
      set best_through $through
    }
  }
  set cell [expr {$kind eq "buffer" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set net [$block findNet $name]
  if {$best ne ""} {
    set target [$block findNet $best]
    if {$best_through} {
      set middle [off_macros {*}[path_point $best_path [expr {[path_length $best_path] / 2}]]]
      set buffer [insert_driver $net $pins $cell $middle clk_detour_$fed_groups]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $target
      if {[tree_branch $target] ne [tree_branch $net]} {
        lappend crossed $buffer
      }
      dict set tree_nets $best [lreplace [dict get $tree_nets $best] 3 3 [expr {[lindex [dict get $tree_nets $best] 3] + 1}]]
      incr fed_groups
    } else {
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $target
      }
      dict set tree_nets $best [lreplace [dict get $tree_nets $best] 3 3 \
        [expr {[lindex [dict get $tree_nets $best] 3] + [llength $group]}]]
    }
    dict set tree_nets $name [lreplace [dict get $tree_nets $name] 3 3 [expr {$loads - [llength $group]}]]
    puts [format "moved %s from %s to %s%s, arrival within %.3f ns" [join $names {, }] $name $best \
      [expr {$best_through ? " through a buffer" : ""}] $best_cost]
    incr moved_groups
    continue
  }

  # Feed a group of buffers round the macros from its own driver
  if {$kind eq "register"} {
    puts "left [join $names {, }] on $name"
    incr left_groups
    continue
  }
  set buffer [insert_driver $net $pins $cell $centre clk_detour_end_$detoured_groups]
  set path [detour_path $driver_point $centre]
  add_repeaters [$buffer findITerm A] $path clk_detour_$detoured_groups
  puts [format "fed %s round the macros from %s, %.0f um" [join $names {, }] $name [path_length $path]]
  incr detoured_groups
}
puts "$moved_groups groups moved to other tree nets, $fed_groups of them through a buffer; $detoured_groups fed round the macros; $left_groups left"

# Remove the tree buffers that the moves left without loads
# A buffer whose every load moved would drive an unrouted net, and its own
# driver may then be left without loads in turn.
set removed 0
set emptied [dict keys $tree_nets]
while {[llength $emptied] > 0} {
  set next {}
  foreach name $emptied {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    puts "removed [$inst getName], left without loads on $name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
      lappend next [$input_net getName]
    }
  }
  set emptied $next
}
puts "$removed tree buffers left without loads removed"
if {[llength $groups] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Read a branch's mean register arrival
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc registers_below {net} {
  set pins {}
  foreach name [registers_after $net] {
    lappend pins [get_pins $name/CLK]
  }
  return $pins
}

# Read where a branch lands
# A multiplexer's registers are timed on their own clock in func, so its
# branch is judged by its clk input's arrival plus the multiplexer and the
# tree behind it.
proc branch_arrival {root sinks own} {
  if {$own > 0.0} {
    return [expr {[get_property [sta_pin $root] arrival_max_rise] + $own}]
  }
  return [mean_arrival $sinks]
}

# Collect the branches and their targets
# A register branch aims at the latest register branch's mean. A macro port
# aims at that less its interval, and a clock multiplexer's clk input at that
# less the delay of the multiplexer and its own tree, so that in shift the
# registers behind it land with the rest.
set branches {}
foreach region [dict keys $clones] {
  lassign [dict get $clones $region] clone net
  lappend branches [list gated_$region [$clone findITerm CLK] [registers_below $net] 0.0 0.0]
}
foreach region [dict keys $ungated_roots] {
  set root_buffer [dict get $ungated_roots $region]
  lappend branches [list ungated_$region [$root_buffer findITerm A] [registers_below [[$root_buffer findITerm X] getNet]] 0.0 0.0]
}
set latest 0.0
foreach branch $branches {
  set latest [expr {max($latest, [mean_arrival [lindex $branch 2]])}]
}
foreach buffer $crossed {
  set registers [registers_below [[$buffer findITerm X] getNet]]
  if {[llength $registers] > 0} {
    lappend branches [list moved_[$buffer getName] [$buffer findITerm A] $registers 0.0 0.0]
  }
}
foreach iterm $macro_gates {
  set gate_inst [$iterm getInst]
  foreach output [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    set pin_name [[$output getMTerm] getName]
    if {![regexp {^([AB])_CLK$} $pin_name -> port]} continue
    set macro [[$output getInst] getName]
    lappend branches [list $macro/$port $iterm [list [sta_pin $output]] [dict get $port_leads $macro/$port] 0.0]
  }
}
foreach iterm $muxes {
  set mux_inst [$iterm getInst]
  set output_net [[$mux_inst findITerm X] getNet]
  set registers [registers_below $output_net]
  set source [get_pins [$mux_inst getName]/A0]
  set own [expr {[mean_arrival $registers] - [get_property $source arrival_max_rise]}]
  lappend branches [list [$mux_inst getName] $iterm $registers 0.0 $own]
}
puts [format "target register arrival %.3f ns at slow" $latest]

# Delay each branch root to its target
# Buffers go in one at a time on the root pin, each about 0.1 ns at slow,
# until the branch is within half a buffer of its target.
set padding 0
proc delay_branches {latest} {
  global branches padding
  foreach branch $branches {
    lassign $branch name root sinks lead own
    set target [expr {$latest - $lead}]
    set start [branch_arrival $root $sinks $own]
    set stages 0
    while {$stages < 30} {
      set now [branch_arrival $root $sinks $own]
      if {$now > $target - 0.05} break
      lassign [iterm_location $root] x y
      insert_driver [$root getNet] [sta_pin $root] sg13g2_buf_2 [list $x $y] clk_delay_$padding
      incr padding
      incr stages
    }
    puts [format "  %-44s from %.3f to %.3f ns with %d buffers (target %.3f)" $name $start $now $stages $target]
  }
}

# Mark every net of the tree as a clock net and legalize the new buffers
# The router and the checks find the tree by this type, and the nets from the
# pad and into the SRAM port gates' macros were left as signals.
proc settle_tree {} {
  global pad_net
  set frontier [list $pad_net]
  set marked 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr marked
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate|mux|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  puts "$marked more nets marked as clock nets"
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
delay_branches $latest
settle_tree

# Delay the branches again on the legalized buffers
# A branch with many delay buffers lands about 0.01 ns a buffer later once the
# buffers are legalized and their nets carry clock wire, 0.11 ns on the south
# branches with the spare flip-flops as sinks. The latest register branch's
# mean then sets a new target, and the branches under it get more buffers.
set latest 0.0
foreach branch $branches {
  if {[regexp {^(gated|ungated)_} [lindex $branch 0]]} {
    set latest [expr {max($latest, [mean_arrival [lindex $branch 2]])}]
  }
}
puts [format "target register arrival %.3f ns at slow on the legalized tree" $latest]
delay_branches $latest
settle_tree
puts "branches delayed with $padding buffers"
puts "tree buffers placed"

# Report the arrivals of each branch at slow
set branch_report [open $reports/8_branches.rpt w]
puts $branch_report [format "%-44s %6s %7s %7s %7s" branch sinks min mean max]
foreach branch $branches {
  lassign $branch name root sinks lead
  set values {}
  foreach pin $sinks {
    lappend values [get_property $pin arrival_max_rise]
  }
  puts $branch_report [format "%-44s %6d %7.3f %7.3f %7.3f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $branch_report
puts [exec cat $reports/8_branches.rpt]

# Report each region's gated and ungated registers at slow
set all_values {}
puts [format "  %-7s %-8s %6s %7s %7s %7s" region kind sinks min mean max]
foreach region $clock_tap_groups {
  foreach kind {gated ungated} {
    set values {}
    foreach branch $branches {
      if {[lindex $branch 0] ne "${kind}_$region"} continue
      foreach pin [lindex $branch 2] {
        lappend values [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $values] == 0} continue
    lappend all_values {*}$values
    puts [format "  %-7s %-8s %6d %7.3f %7.3f %7.3f" $region $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
set earliest [tcl::mathfunc::min {*}$all_values]
set latest_arrival [tcl::mathfunc::max {*}$all_values]
puts [format "clk registers %d, %.3f to %.3f ns at slow, spread %.3f ns" [llength $all_values] $earliest $latest_arrival \
  [expr {$latest_arrival - $earliest}]]

# Compare each macro clock with its read registers
puts "macro ports against their read registers"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
    set macro_arrival [get_property [get_pins [$inst getName]/${port}_CLK] arrival_max_rise]
    set register_arrivals {}
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} continue
      foreach name [registers_after [$iterm getNet]] {
        lappend register_arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
      }
    }
    if {[llength $register_arrivals] == 0} {
      puts [format "  %-40s %s_CLK %.3f ns, no read registers" [$inst getName] $port $macro_arrival]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    puts [format "  %-40s %s_CLK %.3f ns, read registers %.3f mean, interval %+.3f ns (planned %+.3f)" [$inst getName] \
      $port $macro_arrival $mean [expr {$macro_arrival - $mean}] [expr {-[dict get $port_leads [$inst getName]/$port]}]]
  }
}

# Count levels, buffers and clock wire
# Levels are the cells between the clock pad and a register's clock pin.
set levels [dict create]
set frontier [list [list $pad_net 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|mux|slgcp|lgcp)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend next [list [$term getNet] [expr {$depth + 1}]]
          }
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict incr levels $depth
      }
    }
  }
  set frontier $next
}
puts "register clock pins by cells from the pad: $levels"
set masters [dict create]
set wire 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  set wire [expr {$wire + ([$box dx] + [$box dy]) / double($dbu)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr masters [[[$iterm getInst] getMaster] getName]
    }
  }
}
puts "clock net drivers by cell: $masters"
puts [format "clock wire %.0f um by half-perimeter of the clock nets" $wire]

# Report the clock network's power at slow
# Every clock runs at its own rate here, with no activity from the workload.
set clock_power 0.0
foreach inst [$block getInsts] {
  set carries 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set carries 1
    }
  }
  if {!$carries || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set clock_power [expr {$clock_power + [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]}]
}
puts [format "clock network power at slow, free-running: %.2f mW" [expr {$clock_power * 1000}]]

# Count clock pins over 150 ps at either corner
set clock_slew_pins 0
set worst_slew 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 0.15} {
      incr clock_slew_pins
    }
  }
}
puts [format "clock pins over 150 ps: %d, worst %.3f ns" $clock_slew_pins $worst_slew]

# Report the port registers against their clock's mean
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

write_db $flow_dir/8_cts.odb
puts "wrote $flow_dir/8_cts.odb"
