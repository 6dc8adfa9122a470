# Metal-only change on the base layout

source flow/scripts/load.tcl
set eco_dir $::env(ECO_DIR)
set revision $::env(ECO_REVISION)
load_stage $flow_dir/final.odb 1
set block [ord::get_db_block]
set db [ord::get_db]
set reports $eco_dir/reports
file mkdir $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(ECO_SELECTION)

# Record every instance as the base has it
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "base: [dict size $base_cells] instances"

# Open the global routes for the change
# Only nets created or changed from here on are routed again.
global_route -start_incremental

# Give each new cell its output net
# A spare flip-flop keeps its Q net, which also carries its scan chain.
set changed_nets {}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}
foreach {name entry} $eco_selection {
  set inst [$block findInst [dict get $entry spare]]
  if {$inst eq "NULL"} {
    fail "no spare [dict get $entry spare] for $name"
  }
  set spare($name) $inst

  # Free the spare and its group's tie nets from dont_touch
  $inst setDoNotTouch 0
  foreach tie {low high} {
    set tie_net [$block findNet spare_[dict get $entry group]_$tie]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
    }
  }
  set output [output_iterm $inst]
  if {[string match sdfrbp* [dict get $entry kind]]} {
    set output_net($name) [$output getNet]
  } else {
    if {[$output getNet] ne "NULL"} {
      fail "[$inst getName] already drives [[$output getNet] getName]"
    }
    set output_net($name) [odb::dbNet_create $block eco_$name]
    $output connect $output_net($name)
  }
  lappend changed_nets $output_net($name)
}

# Join the inputs
# A pin leaves its group's tie net for a net found by name, a new cell's
# output, or the group's tie net again where a stand-in keeps an input tied.
foreach {name entry} $eco_selection {
  set inst $spare($name)
  set group [dict get $entry group]
  dict for {pin target} [dict get $entry pins] {
    lassign $target type value
    switch $type {
      net {
        set net [$block findNet $value]
      }
      cell {
        set net $output_net($value)
      }
      tie {
        set net [$block findNet spare_${group}_$value]
      }
      default {
        fail "$name pin $pin: unknown target $target"
      }
    }
    if {$net eq "NULL"} {
      fail "$name pin $pin: no net for $target"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend changed_nets $old
      $iterm disconnect
    }
    $iterm connect $net
    lappend changed_nets $net
  }
  puts [format "  %-15s on %-24s %s" $name [$inst getName] [dict get $entry pins]]
}

# Move the D pins onto the new logic
foreach move $eco_moves {
  lassign $move register_name cell old_name
  set register [$block findInst $register_name]
  set iterm [$register findITerm D]
  if {[[$iterm getNet] getName] ne $old_name} {
    fail "$register_name D is on [[$iterm getNet] getName], the selection expects $old_name"
  }
  lappend changed_nets [$iterm getNet] $output_net($cell)
  $iterm disconnect
  $iterm connect $output_net($cell)
  puts "  moved $register_name D from $old_name to [$output_net($cell) getName]"
}

# Move the loads that a new buffer takes over
foreach move $eco_load_moves {
  lassign $move inst_name pin cell old_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name for a load move"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
    fail "$inst_name $pin is not on $old_name, as the selection expects"
  }
  lappend changed_nets [$iterm getNet] $output_net($cell)
  $iterm disconnect
  $iterm connect $output_net($cell)
  puts "  moved $inst_name $pin from $old_name to [$output_net($cell) getName]"
}

# Move the revision bits that change
# Each bit's net leaves its kept tie cell for the spare of the other value
# beside it.
set kept_revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  set kept [$block findInst u_core.u_regfile.u_revision.bit${bit}_tie]
  set other [$block findInst u_core.u_regfile.u_revision.bit${bit}_spare]
  if {$kept eq "NULL" || $other eq "NULL"} {
    fail "revision bit $bit has lost a tie cell"
  }
  set kept_output [output_iterm $kept]
  set kept_value [expr {[[$kept getMaster] getName] eq "sg13g2_tiehi"}]
  set kept_revision [expr {$kept_revision | ($kept_value << $bit)}]
  if {(($revision >> $bit) & 1) == $kept_value} continue
  set net [$kept_output getNet]
  $kept setDoNotTouch 0
  $other setDoNotTouch 0
  $kept_output disconnect
  [output_iterm $other] connect $net
  lappend changed_nets $net
  puts "  revision bit $bit moved from [$kept getName] to [$other getName]"
}
puts [format "revision 0x%02x on the kept tie cells, 0x%02x after the change" $kept_revision $revision]

# Check the fanout of the changed nets
# A metal change cannot add a buffer, so a net over the constraints' limit
# (set_max_fanout 8) stops the stage; scripts/eco_fit.tcl taps a copy with room.
# A group's tie net holds every tied spare input and carries a constant, so
# it is left out.
set changed_nets [lsort -unique $changed_nets]
set crowded {}
foreach net $changed_nets {
  set loads [llength [$net getBTerms]]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} continue
  if {$loads > 8} {
    lappend crowded "[$net getName] ($loads)"
  }
}
if {[llength $crowded] > 0} {
  fail "[llength $crowded] changed nets drive over 8 loads: [join $crowded {, }]"
}
puts "[llength $changed_nets] changed nets, each within a fanout of 8 but for the tie nets"

# Clear the changed nets' wires and the metal fill
set cleared 0
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "[llength $changed_nets] nets changed, $cleared of them had wires; $fills metal fill shapes taken out"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the changed nets
set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Mend an antenna miss with a spare diode
# A metal-only change cannot add the diode that repair_antennas would, so the
# free spare diode nearest each gate that misses joins its net. The nearest to
# the net's first sink had served on release 1.2's base, but on the third
# development build of release 1.3 it joined beside the driver, 250 um from
# the gate that missed, which read 210.7 against 200 after two rounds.
proc free_diode {x y} {
  global block
  set best NULL
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    if {![string match spare_* [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} continue
    lassign [$inst getLocation] diode_x diode_y
    set distance [expr {hypot($diode_x - $x, $diode_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $reports/eco_antennas.rpt]} {
    break
  }
  set mended 0
  set misses {}
  foreach line [split [exec cat $reports/eco_antennas.rpt] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> net_name]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line]} {
      lappend misses [list $net_name $pin_name]
    }
  }
  foreach miss [lsort -unique $misses] {
    lassign $miss net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net ni $changed_nets} {
      fail "antenna miss on $net_name, which the change did not touch"
    }

    # Take the free diode nearest the gate that misses
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] eq [string map {\\ {}} $pin_name]} {
        set gate $iterm
      }
    }
    if {$gate eq "NULL"} {
      fail "antenna report names $pin_name, which is not on $net_name"
    }
    lassign [[$gate getInst] getLocation] gate_x gate_y
    set diode [free_diode $gate_x $gate_y]
    if {$diode eq "NULL"} {
      fail "no free spare diode for $net_name"
    }
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts "  antenna round $round: [$diode getName] joins $net_name beside $pin_name"
    incr mended
  }
  if {$mended == 0} {
    fail "check_antennas reports a miss that $reports/eco_antennas.rpt does not name"
  }
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  fail "antenna misses remain, see $reports/eco_antennas.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets are not routed, first [lindex $unrouted 0]"
}

# Redraw the metal fill
source flow/scripts/metal_fill.tcl

# Check that no cell was added, moved, resized or removed
set differences {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    lappend differences "added $name"
  } elseif {[dict get $base_cells $name] ne $now} {
    lappend differences "changed $name: [dict get $base_cells $name] to $now"
  }
  dict unset base_cells $name
}
foreach name [dict keys $base_cells] {
  lappend differences "removed $name"
}
if {[llength $differences] > 0} {
  fail "[llength $differences] cells differ from the base, first [lindex $differences 0]"
}
puts "every cell as in the base"

# Write the database, the views and the extraction
set final_dir $eco_dir
set final_prefix eco
source flow/scripts/write_final.tcl
