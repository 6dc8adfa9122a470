# Spare fit of the band-closed interrupt

proc fail_fit {message} {
  puts "FAIL eco_fit: $message"
  exit 1
}

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/8_cts.odb"}]
set change [expr {[info exists ::env(ECO_CHANGE)] ? $::env(ECO_CHANGE) : "eco/band_irq.tcl"}]
foreach input [list $odb $change] {
  if {![file readable $input]} {
    fail_fit "cannot read $input"
  }
}

# Read the change and the database
if {[catch {source $change} message]} {
  fail_fit "$change does not load: $message"
}
foreach name {eco_registers eco_cells eco_moves} {
  if {![info exists $name]} {
    fail_fit "$change sets no $name"
  }
}
if {![info exists eco_load_moves]} {
  set eco_load_moves {}
}
puts "fitting $change on $odb"
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc centre {inst} {
  lassign [microns [$inst getBBox]] left bottom right top
  return [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {from to} {
  return [expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}]
}

# Index the flip-flops by register name
# Synthesis appends the cell it inferred ($_DFF_PN0_, $_DFFE_PN0P_) and the
# database escapes the brackets, so both are taken off before the compare.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  lappend register_insts($name) $inst
}

# Resolve the registers
puts "registers:"
foreach {key name} $eco_registers {
  if {![info exists register_insts($name)]} {
    fail_fit "register $name ($key) not found in $odb"
  }
  set found $register_insts($name)
  if {[llength $found] > 1} {
    set names {}
    foreach inst $found {
      lappend names [$inst getName]
    }
    fail_fit "register $name ($key) matches [llength $found] instances: [join $names {, }]"
  }
  set register($key) [lindex $found 0]
  puts [format "  %-15s %s at (%.1f, %.1f)" $key [$register($key) getName] {*}[centre $register($key)]]
}

# Hold each register's polarity to the change's list
# Synthesis builds a register that resets to 1 ($_DFF_PN1_, $_DFFE_PN1P_) from
# a flip-flop that resets to 0 with D and Q inverted, so its Q pin carries the
# complement, and the change must say so in eco_inverted.
if {![info exists eco_inverted]} {
  set eco_inverted {}
}
foreach {key name} $eco_registers {
  set preset [regexp {\$_[A-Z]+_[NP][NP]1[NP]?_$} [$register($key) getName]]
  if {$preset && $key ni $eco_inverted} {
    fail_fit "register $key ([$register($key) getName]) resets to 1, so its Q pin is its complement, and eco_inverted does not list it"
  }
  if {!$preset && $key in $eco_inverted} {
    fail_fit "eco_inverted lists $key, but [$register($key) getName] resets to 0"
  }
}

# Centre the search on the register file's registers
set points {}
set regfile_names {}
foreach {key name} $eco_registers {
  if {[string match u_core.u_regfile.* $name]} {
    lappend points [centre $register($key)]
    lappend regfile_names $key
  }
}
if {[llength $points] == 0} {
  fail_fit "the change names no register of u_core.u_regfile"
}
set regfile_centre [mean $points]
puts [format "register file centroid (%.1f, %.1f) of %s" {*}$regfile_centre [join $regfile_names {, }]]

# Resolve a pin source to a net, or to a new cell
set source_pins {q Q d D reset RESET_B}
proc source_net {source} {
  global register source_pins new_cells
  lassign $source type name
  if {$type eq "cell"} {
    if {![dict exists $new_cells $name]} {
      fail_fit "no new cell $name"
    }
    return ""
  }
  if {![dict exists $source_pins $type]} {
    fail_fit "unknown source $source"
  }
  if {![info exists register($name)]} {
    fail_fit "source $source names no register"
  }
  set iterm [$register($name) findITerm [dict get $source_pins $type]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail_fit "[$register($name) getName] has no net on [dict get $source_pins $type]"
  }
  return [$iterm getNet]
}

proc source_label {source} {
  set net [source_net $source]
  if {$net eq ""} {
    return [lindex $source 1]
  }
  return [$net getName]
}

# Check the new cells against their masters
set new_cells [dict create]
foreach {name kind pins} $eco_cells {
  if {[dict exists $new_cells $name]} {
    fail_fit "new cell $name is listed twice"
  }
  dict set new_cells $name [list $kind $pins]
}
foreach {name kind pins} $eco_cells {
  set master [$db findMaster sg13g2_$kind]
  if {$master eq "NULL"} {
    fail_fit "$name needs sg13g2_$kind, which the database does not hold"
  }
  set output ""
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend output [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $inputs} {
      fail_fit "$name ($kind) has no input $pin"
    }
  }
  if {[string match sdfrbp* $kind]} {
    if {[lsort [dict keys $pins]] ne {D RESET_B}} {
      fail_fit "$name ($kind) must set D and RESET_B alone, the clock and scan pins stay"
    }
    set output Q
  } elseif {[lsort [dict keys $pins]] ne [lsort $inputs]} {
    fail_fit "$name ($kind) connects [dict keys $pins], the cell has inputs $inputs"
  }
  set output_pin($name) $output
}

# Print the change
puts "change, [expr {[llength $eco_cells] / 3}] new cells:"
foreach {name kind pins} $eco_cells {
  set labels {}
  dict for {pin source} $pins {
    lappend labels "$pin=[source_label $source]"
  }
  puts [format "  %-9s %-15s %s -> %s" $kind $name [join $labels] $output_pin($name)]
}
foreach {key cell} $eco_moves {
  if {![dict exists $new_cells $cell]} {
    fail_fit "the D pin of $key moves to $cell, which is not a new cell"
  }
  puts [format "  move D of %s from %s to %s" [$register($key) getName] [source_label [list d $key]] $cell]
}

# List what each new cell joins
# A net that exists is placed at its pin nearest the register file's
# centroid, because a new branch can join it anywhere along its route. Repair
# buffers carry a register's value further, so their output nets count as
# the same signal and can be tapped too. A new cell is placed at its spare.
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Start from the tree's root, because the leaf net of a register's reset or
# a repaired D net can be full while another copy of the same signal has room.
proc buffered_nets {net} {
  set nets [list [buffer_root $net]]
  for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A copy takes the change's loads only where its driver stays within the
# fanout limit of the constraints (set_max_fanout 8), since a metal change
# cannot add a buffer.
set max_fanout 8
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc moved_loads {net pin} {
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      lappend moved $iterm
    }
  }
  return $moved
}

proc net_point {net added {freed_pin ""}} {
  global regfile_centre max_fanout
  set best {}
  set best_net ""
  set best_distance 1e9
  foreach copy [buffered_nets $net] {
    set freed [expr {$freed_pin eq "" ? 0 : [llength [moved_loads $copy $freed_pin]]}]
    if {[load_count $copy] - $freed + $added > $max_fanout} continue
    foreach iterm [$copy getITerms] {
      set point [centre [$iterm getInst]]
      set gap [distance $point $regfile_centre]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best $point
        set best_net $copy
      }
    }
  }
  if {$best_net eq ""} {
    fail_fit "no copy of [$net getName] has room for $added more loads within a fanout of $max_fanout"
  }
  return [list $best $best_net]
}

# Count the loads that the change adds to each source
set added_loads [dict create]
foreach {name kind pins} $eco_cells {
  dict for {pin source} $pins {
    if {[lindex $source 0] ne "cell"} {
      dict incr added_loads $source
    }
  }
}

# A source whose loads move to a new buffer frees their places on its net
set freed_pins [dict create]
foreach {source pin cell} $eco_load_moves {
  if {![dict exists $new_cells $cell]} {
    fail_fit "loads of $source move to $cell, which is not a new cell"
  }
  dict set freed_pins $source $pin
}

set tapped {}
set source_taps [dict create]
foreach {name kind pins} $eco_cells {
  set joins($name) {}
}
foreach {name kind pins} $eco_cells {
  dict for {pin source} $pins {
    lassign $source type source_name
    if {$type eq "cell"} {
      lappend joins($name) [list cell $source_name]
      lappend joins($source_name) [list cell $name]
    } else {
      set net [source_net $source]
      set freed_pin [expr {[dict exists $freed_pins $source] ? [dict get $freed_pins $source] : ""}]
      lassign [net_point $net [dict get $added_loads $source] $freed_pin] point tap
      dict set source_taps $source $tap
      lappend joins($name) [list point $point]
      if {$tap ne $net && ![dict exists $tapped $source]} {
        dict set tapped $source [list $net $tap $point]
      }
    }
  }
}
foreach {key cell} $eco_moves {
  lappend joins($cell) [list point [centre $register($key)]]
}

# Find the loads that move to a new buffer on the tapped nets
set load_moves {}
foreach {source pin cell} $eco_load_moves {
  if {![dict exists $source_taps $source]} {
    fail_fit "loads of $source move to $cell, but no new cell takes $source"
  }
  set tap [dict get $source_taps $source]
  set moved [moved_loads $tap $pin]
  if {[llength $moved] == 0} {
    fail_fit "no $pin pin on [$tap getName] to move to $cell"
  }
  foreach iterm $moved {
    lappend load_moves [list [[$iterm getInst] getName] $pin $cell [$tap getName]]
    lappend joins($cell) [list point [centre [$iterm getInst]]]
    puts [format "  move %s of %s from %s to %s" $pin [[$iterm getInst] getName] [$tap getName] $cell]
  }
}

dict for {source tap} $tapped {
  lassign $tap net copy point
  puts [format "  tap %s on %s, its buffered copy nearest the register file with room for %d loads, at (%.1f, %.1f)" \
    [$net getName] [$copy getName] [dict get $added_loads $source] {*}$point]
}

# Find the register file's clock root
# Clock buffers are followed back to the net that no buffer drives.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {buf|inv} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
  return [$net getName]
}
set regfile_root [clock_root [[$register([lindex $regfile_names 0]) findITerm CLK] getNet]]
puts "register file clock root: $regfile_root"

# Collect the spare groups and their free cells
# A gate is free while every input sits on its group's low net, and a
# flip-flop while D is low and RESET_B high.
set tie_kinds {tielo tiehi antennanp}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  lassign [microns [$inst getBBox]] left bottom right top
  if {[info exists outline($group)]} {
    lassign $outline($group) group_left group_bottom group_right group_top
    set outline($group) [list [expr {min($left, $group_left)}] [expr {min($bottom, $group_bottom)}] \
      [expr {max($right, $group_right)}] [expr {max($top, $group_top)}]]
  } else {
    set outline($group) [list $left $bottom $right $top]
    set free_flops($group) {}
    set free_gates($group) {}
  }
  set kind [string range [[$inst getMaster] getName] 7 end]
  if {$kind in $tie_kinds} continue
  set low spare_${group}_low
  set free 1
  if {[string match sdfrbp* $kind]} {
    set d_net [[$inst findITerm D] getNet]
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {$d_net eq "NULL" || [$d_net getName] ne $low || $reset_net eq "NULL" || [$reset_net getName] ne "spare_${group}_high"} {
      set free 0
    }
    if {$free} {
      lappend free_flops($group) $inst
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $low} {
        set free 0
      }
    }
    if {$free} {
      lappend free_gates($group) $inst
    }
  }
}
if {[array size outline] == 0} {
  fail_fit "no spare groups in $odb"
}

proc outline_distance {point box} {
  lassign $point x y
  lassign $box left bottom right top
  set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
  set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
  return [expr {hypot($dx, $dy)}]
}

# Keep the groups within reach
set reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 400.0}]
set near_groups {}
foreach group [lsort -integer [array names outline]] {
  set group_distance($group) [outline_distance $regfile_centre $outline($group)]
  if {$group_distance($group) <= $reach} {
    lappend near_groups $group
  }
}
puts [format "within reach, radius %.0f um from the centroid: %d of %d groups (%s)" $reach [llength $near_groups] \
  [array size outline] [join $near_groups {, }]]

# Count the needs against the free spares within reach
set needed [dict create]
foreach {name kind pins} $eco_cells {
  dict incr needed $kind
}
set available [dict create]
foreach group $near_groups {
  foreach inst [concat $free_flops($group) $free_gates($group)] {
    dict incr available [string range [[$inst getMaster] getName] 7 end]
  }
}
set usable_flops 0
foreach group $near_groups {
  incr usable_flops [expr {max([llength $free_flops($group)] - 1, 0)}]
}
puts "count within reach:"
puts [format "  %-10s %6s %6s" kind needed free]
foreach kind [lsort [dict keys [dict merge $needed $available]]] {
  set need [expr {[dict exists $needed $kind] ? [dict get $needed $kind] : 0}]
  set free [expr {[dict exists $available $kind] ? [dict get $available $kind] : 0}]
  puts [format "  %-10s %6d %6d" $kind $need $free]
}
puts "  $usable_flops flip-flops usable with one left free in every group"

# Allow exact stand-ins for a kind that runs out
# A third input on the group's low or high net, or inputs joined, keeps the
# function, so only these count as substitutes.
set substitutes {
  nor2_1  {nor3_1 {A A B B} {C low}}
  nand2_1 {nand3_1 {A A B B} {C high}}
  and2_1  {a21o_1 {A A1 B A2} {B1 low}}
  inv_2   {nand2_1 {A {A B}} {}}
}

# Assign spares nearest the cells' nets
# The cells are first spread between their registers, each at the centroid
# of what it joins. Each pass then hands out the nearest spares, direct kinds
# before substitutes, while every group keeps a free flip-flop and a free
# logic gate, and moves the cells onto their spares for the next pass. The
# pass with the least total distance is kept. A buffer does not count as the
# kept gate, because it cannot make logic.
proc cell_target {name} {
  global joins position
  set points {}
  foreach join $joins($name) {
    lassign $join type other
    if {$type eq "point"} {
      lappend points $other
    } else {
      lappend points $position($other)
    }
  }
  return [mean $points]
}

proc logic_gates {insts} {
  set count 0
  foreach inst $insts {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc assign_pass {} {
  global eco_cells near_groups free_flops free_gates substitutes choice position
  foreach {name kind pins} $eco_cells {
    set target($name) [cell_target $name]
  }
  array unset choice
  foreach group $near_groups {
    set flops_left($group) [llength $free_flops($group)]
    set gates_left($group) [logic_gates $free_gates($group)]
  }
  set taken {}
  foreach round {direct substitute} {
    set pairs {}
    foreach {name kind pins} $eco_cells {
      set wanted $kind
      if {$round eq "substitute"} {
        if {![dict exists $substitutes $kind]} continue
        set wanted [lindex [dict get $substitutes $kind] 0]
      }
      foreach group $near_groups {
        foreach inst [concat $free_flops($group) $free_gates($group)] {
          if {[string range [[$inst getMaster] getName] 7 end] ne $wanted} continue
          lappend pairs [list [distance [centre $inst] $target($name)] $name $inst $group $round]
        }
      }
    }
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair gap name inst group how
      if {[info exists choice($name)] || $inst in $taken} continue
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {$flops_left($group) < 2} continue
        incr flops_left($group) -1
      } elseif {![string match sg13g2_buf* $master]} {
        if {$gates_left($group) < 2} continue
        incr gates_left($group) -1
      }
      set choice($name) [list $inst $group $how]
      lappend taken $inst
    }
  }
  foreach {name kind pins} $eco_cells {
    if {[info exists choice($name)]} {
      set position($name) [centre [lindex $choice($name) 0]]
    }
  }
}

proc total_distance {} {
  global eco_cells choice position
  set total 0.0
  foreach {name kind pins} $eco_cells {
    if {![info exists choice($name)]} {
      return 1e12
    }
    set total [expr {$total + [distance $position($name) [cell_target $name]]}]
  }
  return $total
}

foreach {name kind pins} $eco_cells {
  set position($name) $regfile_centre
}
for {set step 0} {$step < 50} {incr step} {
  foreach {name kind pins} $eco_cells {
    set position($name) [cell_target $name]
  }
}
set best_total 1e13
set seen {}
for {set pass 1} {$pass <= 8} {incr pass} {
  assign_pass
  set total [total_distance]
  set signature [array get choice]
  if {$signature in $seen} break
  lappend seen $signature
  set placed [array size choice]
  if {$placed < [llength $eco_cells] / 3} {
    puts "  pass $pass: [expr {[llength $eco_cells] / 3 - $placed}] cells without a spare"
  } else {
    puts [format "  pass %d: %.1f um in all" $pass $total]
  }
  if {$total < $best_total} {
    set best_total $total
    set best_choice [array get choice]
    set best_position [array get position]
  }
}
array unset choice
array set choice $best_choice
array set position $best_position

# Improve the assignment by single moves and swaps
proc keeps_spares {} {
  global choice free_flops free_gates
  foreach name [array names choice] {
    lassign $choice($name) inst group how
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      dict incr flops_used $group
    } elseif {![string match sg13g2_buf* $master]} {
      dict incr gates_used $group
    }
    dict incr drawn $group
  }
  foreach group [dict keys $drawn] {
    set flops [expr {[dict exists $flops_used $group] ? [dict get $flops_used $group] : 0}]
    set gates [expr {[dict exists $gates_used $group] ? [dict get $gates_used $group] : 0}]
    if {[llength $free_flops($group)] - $flops < 1 || [logic_gates $free_gates($group)] - $gates < 1} {
      return 0
    }
  }
  return 1
}

proc try_change {changes} {
  global choice position
  set before [total_distance]
  set saved [array get choice]
  foreach {name entry} $changes {
    set choice($name) $entry
    set position($name) [centre [lindex $entry 0]]
  }
  if {[keeps_spares] && [total_distance] < $before - 0.01} {
    return 1
  }
  array unset choice
  array set choice $saved
  foreach {name entry} $saved {
    set position($name) [centre [lindex $entry 0]]
  }
  return 0
}

set improved [expr {[array size choice] == [llength $eco_cells] / 3}]
while {$improved} {
  set improved 0
  foreach {name kind pins} $eco_cells {
    lassign $choice($name) current group how
    if {$how ne "direct"} continue
    set used {}
    foreach other [array names choice] {
      lappend used [lindex $choice($other) 0]
    }
    foreach candidate_group $near_groups {
      foreach inst [concat $free_flops($candidate_group) $free_gates($candidate_group)] {
        if {$inst in $used || [string range [[$inst getMaster] getName] 7 end] ne $kind} continue
        if {[try_change [list $name [list $inst $candidate_group direct]]]} {
          set improved 1
          set used [lreplace $used [lsearch $used $current] [lsearch $used $current] $inst]
          set current $inst
        }
      }
    }
    foreach {other other_kind other_pins} $eco_cells {
      if {$other eq $name || $other_kind ne $kind} continue
      if {[try_change [list $name $choice($other) $other $choice($name)]]} {
        set improved 1
      }
    }
  }
}
if {[array size choice] == [llength $eco_cells] / 3} {
  puts [format "  improved: %.1f um in all" [total_distance]]
}

# Report the chosen spares
set missing {}
set substituted {}
set farthest 0.0
set farthest_cell ""
puts "chosen spares:"
foreach {name kind pins} $eco_cells {
  if {![info exists choice($name)]} {
    lappend missing "$name ($kind)"
    puts [format "  %-15s %-9s none left within reach" $name $kind]
    continue
  }
  lassign $choice($name) inst group how
  set gap [distance $position($name) [cell_target $name]]
  if {$gap > $farthest} {
    set farthest $gap
    set farthest_cell $name
  }
  set note ""
  if {$how eq "substitute"} {
    lassign [dict get $substitutes $kind] other pin_map ties
    set note "  substitute $other for $kind, pins $pin_map, tied $ties"
    lappend substituted $name
  }
  puts [format "  %-15s %-9s %-24s (%.1f, %.1f) %6.1f um from its nets%s" $name $kind [$inst getName] \
    {*}[centre $inst] $gap $note]
  if {[string match sdfrbp* $kind]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $regfile_root} {
      fail_fit "[$inst getName] is clocked from $root, the register file from $regfile_root"
    }
  }
}
if {[llength $substituted] == 0} {
  puts "no substitutes used"
}

# Report what every group drawn from keeps
puts "groups drawn from:"
set drawn {}
foreach {name kind pins} $eco_cells {
  if {[info exists choice($name)]} {
    lassign $choice($name) inst group how
    dict lappend drawn $group [string range [[$inst getMaster] getName] 7 end]
  }
}
foreach group [lsort -integer [dict keys $drawn]] {
  set takes [dict get $drawn $group]
  set taken_flops [llength [lsearch -all $takes sdfrbp*]]
  set flops_kept [expr {[llength $free_flops($group)] - $taken_flops}]
  set kept_gates {}
  set remaining $takes
  foreach inst $free_gates($group) {
    set kind [string range [[$inst getMaster] getName] 7 end]
    set index [lsearch $remaining $kind]
    if {$index >= 0} {
      set remaining [lreplace $remaining $index $index]
    } else {
      lappend kept_gates $kind
    }
  }
  puts [format "  group %-3s %6.1f um away, takes %s; keeps %d flip-flops and %d gates (%s)" $group \
    $group_distance($group) [join $takes {, }] $flops_kept [llength $kept_gates] [join $kept_gates {, }]]
  if {$flops_kept < 1 || [llength [lsearch -all -not $kept_gates buf*]] < 1} {
    fail_fit "group $group is left without a free flip-flop or logic gate"
  }
}

# Judge the fit
set flop_count [dict get $needed sdfrbpq_1]
set gate_count [expr {[llength $eco_cells] / 3 - $flop_count}]
if {[llength $missing] > 0} {
  fail_fit "[llength $missing] cells find no spare within [format %.0f $reach] um: [join $missing {, }]"
}
# Write the selection for the metal change
# Every pin is given as the net to join, the new cell whose output it takes,
# or the group's own tie net where a substitute ties its spare input.
if {[info exists ::env(ECO_SELECTION)]} {
  set file [open $::env(ECO_SELECTION) w]
  puts $file "# Spare selection for [file tail $change] on $odb, written by scripts/eco_fit.tcl"
  puts $file "set eco_selection {"
  foreach {name kind pins} $eco_cells {
    lassign $choice($name) inst group how
    set joined {}
    dict for {pin source} $pins {
      lassign $source type source_name
      if {$type eq "cell"} {
        set target [list cell $source_name]
      } elseif {[dict exists $tapped $source]} {
        set target [list net [[lindex [dict get $tapped $source] 1] getName]]
      } else {
        set target [list net [[source_net $source] getName]]
      }
      dict set joined $pin $target
    }
    if {$how eq "substitute"} {
      lassign [dict get $substitutes $kind] other pin_map ties
      set mapped {}
      dict for {pin targets} $pin_map {
        foreach spare_pin $targets {
          dict set mapped $spare_pin [dict get $joined $pin]
        }
      }
      dict for {spare_pin tie} $ties {
        dict set mapped $spare_pin [list tie $tie]
      }
      set joined $mapped
    }
    puts $file "  [list $name [list spare [$inst getName] group $group kind $kind pins $joined]]"
  }
  puts $file "}"
  puts $file "set eco_moves [list [lmap {key cell} $eco_moves {list [$register($key) getName] $cell [[[$register($key) findITerm D] getNet] getName]}]]"
  puts $file "set eco_load_moves [list $load_moves]"
  close $file
  puts "wrote the selection to $::env(ECO_SELECTION)"
}

puts [format "PASS eco_fit: %d flip-flops and %d gates from %d groups within %.0f um, %d substitutes, every group drawn from keeps a flip-flop and a logic gate, farthest cell %s %.1f um from its nets" \
  $flop_count $gate_count [dict size $drawn] $reach [llength $substituted] $farthest_cell $farthest]
