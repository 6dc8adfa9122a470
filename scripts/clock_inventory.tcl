# Clock tree inventory

# Stop on an unreadable database or an empty tree
proc stop {message} {
  puts "FAIL clock_inventory: $message"
  exit 1
}

# Read the database
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/final.odb"}]
if {![file isfile $odb]} {
  stop "no database at $odb"
}
puts "clock_inventory: reading $odb"
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock pad and the net it drives into the core
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no clk port in $odb"
}
set pad_net ""
foreach iterm [[$port getNet] getITerms] {
  set inward [[$iterm getInst] findITerm p2c]
  if {$inward ne "NULL" && [$inward getNet] ne "NULL"} {
    set pad [$iterm getInst]
    set pad_net [$inward getNet]
  }
}
if {$pad_net eq ""} {
  stop "no clock pad on the clk port"
}
puts "clock_inventory: clock pad [$pad getName] drives [$pad_net getName]"

# Walk the tree from the pad
# A cell is passed through when it is a buffer, inverter, delay cell, clock
# gate or multiplexer. Any other clock pin ends the walk, and a load on a
# plain signal pin is listed apart. Antenna diodes are no loads.
set levels [dict create]
set macro_pins 0
set other_loads {}
set unmarked 0
set tree_nets [dict create]
set frontier [list [list $pad_net 0]]
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net depth
    if {[dict exists $tree_nets [$net getId]]} continue
    dict set tree_nets [$net getId] $depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      if {[$master isBlock]} {
        incr macro_pins
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|mux|slgcp|lgcp)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend next [list [$output getNet] [expr {$depth + 1}]]
          if {[[$output getNet] getSigType] ne "CLOCK"} {
            incr unmarked
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict incr levels $depth
      } else {
        lappend other_loads [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set frontier $next
}
set registers [tcl::mathop::+ 0 {*}[dict values $levels]]
if {$registers == 0} {
  stop "no register clock pin is reached from [$pad getName]"
}

# Print the level histogram
puts ""
puts "levels from [$pad getName] to the register clock pins"
puts [format "  %6s %9s" cells registers]
foreach depth [lsort -integer [dict keys $levels]] {
  puts [format "  %6d %9d" $depth [dict get $levels $depth]]
}
set depths [lsort -integer [dict keys $levels]]
puts [format "  %d registers on %d to %d cells, %d macro clock pins" $registers [lindex $depths 0] \
  [lindex $depths end] $macro_pins]
if {[llength $other_loads] > 0} {
  puts "  [llength $other_loads] loads on signal pins: [lrange $other_loads 0 4]"
}

# Count the clock cells by master
set counts [dict create]
set unit_areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [string match sg13g2_IOPad* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
    dict incr counts [$master getName]
    dict set unit_areas [$master getName] [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    break
  }
}
if {[dict size $counts] == 0} {
  stop "no cell drives a net of signal type CLOCK"
}
puts ""
puts "clock cells by master (drivers of CLOCK nets, pads left out)"
puts [format "  %-20s %7s %12s" master count "area um2"]
set cell_count 0
set cell_area 0.0
set rows {}
dict for {name count} $counts {
  lappend rows [list $name $count]
}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row name count
  set area [expr {$count * [dict get $unit_areas $name]}]
  puts [format "  %-20s %7d %12.1f" $name $count $area]
  incr cell_count $count
  set cell_area [expr {$cell_area + $area}]
}
puts [format "  %-20s %7d %12.1f" total $cell_count $cell_area]
if {$unmarked > 0} {
  puts "  $unmarked cells on the tree drive nets not marked CLOCK and are left out above"
}

# Measure the routed clock wire by layer
# Nets between a clock pad and its bond pad join by abutment and are left out.
# Each segment's length is taken between its path points, which is the
# centreline, because a shape's box carries the wire's end extensions.
set by_layer [dict create]
set clock_nets 0
set routed_nets 0
set unrouted_nets 0
set tree_wire 0.0
set half_perimeter 0.0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set core_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isCore]} {
      incr core_pins
    }
  }
  if {$core_pins == 0} continue
  incr clock_nets
  set box [$net getTermBBox]
  set half_perimeter [expr {$half_perimeter + ([$box dx] + [$box dy]) / double($dbu)}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] > 1} {
      incr unrouted_nets
    }
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$path_iterator getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set length [expr {(abs([$point getX] - $x) + abs([$point getY] - $y)) / double($dbu)}]
      set x [$point getX]
      set y [$point getY]
      if {[[$path_shape cget -shape] isVia] || $length == 0} continue
      set layer [[$path_shape cget -layer] getName]
      if {![dict exists $by_layer $layer]} {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
      if {[dict exists $tree_nets [$net getId]]} {
        set tree_wire [expr {$tree_wire + $length}]
      }
    }
  }
}

# Print the wire, or the half-perimeter when nothing is routed
puts ""
if {$routed_nets == 0} {
  puts "clock wire: $odb holds no routes for its CLOCK nets"
  puts [format "  half-perimeter of %d CLOCK nets (an estimate, not routed wire): %.0f um" $clock_nets \
    $half_perimeter]
} else {
  puts "routed clock wire by layer (dbWire centrelines of $routed_nets CLOCK nets)"
  puts [format "  %-10s %10s %6s" layer um share]
  set total [tcl::mathop::+ 0.0 {*}[dict values $by_layer]]
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {![dict exists $by_layer $name]} continue
    puts [format "  %-10s %10.0f %5.1f%%" $name [dict get $by_layer $name] \
      [expr {100.0 * [dict get $by_layer $name] / $total}]]
  }
  puts [format "  %-10s %10.0f" total $total]
  puts [format "  %.0f um of it on the nets reached from [$pad getName]" $tree_wire]
  if {$unrouted_nets > 0} {
    puts "  $unrouted_nets CLOCK nets with more than one pin have no route"
  }
}
