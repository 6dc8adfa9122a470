# Floorplan and scan check

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/7_detail.odb"}]
puts "checking $odb"
read_db $odb
set block [ord::get_db_block]
set failures 0

# Report one check
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Convert a box to microns
proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set core_middle_x [expr {($core_left + $core_right) / 2.0}]

# Sort the instances
set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  } elseif {[string match sg13g2_IOPad* [$master getName]]} {
    lappend pads $inst
  }
}

# Measure utilization
# Placed cells still miss the clock tree and hold repair, so the band sits below the routed 51 to 53%.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 45.0 && $utilization <= 53.0}] \
  [format "%.1f%% of a %.0f x %.0f um core (placed band 45 to 53%%)" $utilization \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Check macro orientation and the band-buffer column
set column {}
set wrong {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend wrong "[$inst getName] $orient"
  }
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lassign [microns [$inst getBBox]] left bottom right top
    lappend column [list $bottom $top $left $right $orient [$inst getName]]
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros in R0 or MX"}]

# Group the band macros into columns by their left edge
set stacks {}
foreach entry [lsort -real -index 0 $column] {
  dict lappend stacks [expr {round([lindex $entry 2])}] $entry
}
set problems {}
if {[dict size $stacks] > 2} {
  lappend problems "band macros stand in [dict size $stacks] columns"
}
set span_left 1e9
set span_right -1e9
set smallest_gap 1e9
dict for {left stack} $stacks {
  set span_left [expr {min($span_left, [lindex $stack 0 2])}]
  set span_right [expr {max($span_right, [lindex $stack 0 3])}]
  for {set i 0} {$i < [llength $stack] - 1} {incr i} {
    lassign [lindex $stack $i] bottom1 top1 left1 right1 orient1 name1
    lassign [lindex $stack [expr {$i + 1}]] bottom2 top2 left2 right2 orient2 name2
    set gap [expr {$bottom2 - $top1}]
    set facing [expr {$orient1 eq "MX" && $orient2 eq "R0"}]
    set backing [expr {$orient1 eq "R0" && $orient2 eq "MX"}]
    if {!$facing && !$backing} {
      lappend problems "$name1 ($orient1) and $name2 ($orient2) do not face or back each other"
    }
    if {$backing} {
      set smallest_gap [expr {min($smallest_gap, $gap)}]
      if {$gap < 10.0} {
        lappend problems [format "%.1f um between the backs of %s and %s" $gap $name1 $name2]
      }
    }
  }
}
if {abs(($span_left + $span_right) / 2.0 - $core_middle_x) > 5.0} {
  lappend problems "the band buffer is off the core centre"
}
verdict band_column [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : [format "%d macros in %d column(s) of facing pairs, back gap %.1f um" [llength $column] [dict size $stacks] $smallest_gap]}]

# Check the side of each SRAM group
set side_problems {}
foreach inst $macros {
  set name [$inst getName]
  lassign [microns [$inst getBBox]] left bottom right top
  set master [[$inst getMaster] getName]
  if {[string match *dec* $name] && $master ne "RM_IHPSG13_1P_1024x64_c2_bm_bist" && $right > $core_middle_x} {
    lappend side_problems "$name is not west of the column"
  }
  if {$master in {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} || [string match *base* $name]} {
    if {$left < $core_middle_x} {
      lappend side_problems "$name is not east of the column"
    }
  }
}
verdict macro_sides [expr {[llength $side_problems] == 0}] \
  [expr {[llength $side_problems] ? [join $side_problems "; "] : "decoder states west, encoder memories east"}]

# Check keep-outs around the macros
# Each macro keeps 10 um free on every side except the open backs between band pairs.
set halo 10.0
set zones {}
foreach inst $macros {
  lassign [microns [$inst getBBox]] left bottom right top
  set orient [$inst getOrient]
  set is_band [expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"}]
  set open_below 0
  set open_above 0
  if {$is_band} {
    set stack [dict get $stacks [expr {round($left)}]]
    set open_below [expr {$orient eq "MX" && $bottom > [lindex $stack 0 0] + 1.0}]
    set open_above [expr {$orient eq "R0" && $top < [lindex $stack end 1] - 1.0}]
  }
  lappend zones [list [expr {$left - $halo}] [expr {$open_below ? $bottom : $bottom - $halo}] \
    [expr {$right + $halo}] [expr {$open_above ? $top : $top + $halo}]]
}
# Spare groups are left out, because the halo is opened for them.
set intruders 0
set example ""
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} continue
  lassign [microns [$inst getBBox]] left bottom right top
  foreach zone $zones {
    lassign $zone zone_left zone_bottom zone_right zone_top
    if {$left < $zone_right - 0.01 && $right > $zone_left + 0.01 && $bottom < $zone_top - 0.01 && $top > $zone_bottom + 0.01} {
      incr intruders
      set example [$inst getName]
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders cells inside a macro keep-out, for example $example" : "no cell within $halo um of a macro edge"}]

# Check pad sides against the pinout
proc edge_of {inst} {
  global die_left die_bottom die_right die_top
  lassign [microns [$inst getBBox]] left bottom right top
  set distances [list west [expr {$left - $die_left}] east [expr {$die_right - $right}] \
    south [expr {$bottom - $die_bottom}] north [expr {$die_top - $top}]]
  set best ""
  set nearest 1e9
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}
set pinout {
  west {in_clk in_valid in_ready in_data*}
  east {out_clk out_valid out_ready out_data*}
  north {ring_clk ring_sync_in ring_data_in ring_sync_out ring_data_out irq bist_done bist_fail}
  south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
foreach {side names} $pinout {
  set supply($side) 0
  set io_supply($side) 0
}
foreach inst $pads {
  set side [edge_of $inst]
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    incr supply($side)
    continue
  }
  if {$master in {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    incr io_supply($side)
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  set wanted ""
  foreach {edge names} $pinout {
    foreach pattern $names {
      if {[string match $pattern $port]} {
        set wanted $edge
      }
    }
  }
  if {$wanted ne $side} {
    lappend misplaced "$port on $side, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
  }
}
foreach side {west east north south} {
  if {$supply($side) != 3 || $io_supply($side) != 2} {
    lappend misplaced "$side has $supply($side) core and $io_supply($side) I/O supply pads"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $pads] == 78}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : "[llength $pads] pads on their edges, 3 core and 2 I/O supply pads an edge"}]

# Follow a net through buffers to the scan pins it reaches
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set test_gate [expr {[regexp {^scan_(in|out)[0-9]_gate$} [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] || $test_gate} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Find the pad that serves a port
proc pad_pin {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  return NULL
}

# Trace the four chains
set scan_total 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set lengths {}
set chain_problems {}
set visited 0
for {set chain 0} {$chain < 4} {incr chain} {
  set start [pad_pin "scan_in\[$chain\]" p2c]
  set finish [pad_pin "scan_out\[$chain\]" c2p]
  if {$start eq "NULL" || $finish eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no scan_in or scan_out pad"
    lappend lengths 0
    continue
  }
  set net [$start getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach sink [sinks_of $net] {
      if {[[$sink getMTerm] getName] eq "SCD"} {
        set next [$sink getInst]
      } elseif {[$sink getInst] eq [$finish getInst]} {
        set next done
      }
    }
    if {$next eq "done" || $next eq "" || $length > $scan_total} {
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  if {$next ne "done"} {
    lappend chain_problems "chain $chain breaks after $length flip-flops"
  }
  if {[string match *stage1 $last]} {
    lappend chain_problems "chain $chain ends on synchronizer stage $last"
  }
  lappend lengths $length
  incr visited $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  lappend chain_problems "chain lengths $lengths differ by $spread"
}
if {$visited != $scan_total} {
  lappend chain_problems "chains hold $visited of $scan_total scan flip-flops"
}
set plain 0
foreach inst $cells {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  lappend chain_problems "$plain flip-flops are not scan flip-flops"
}
verdict scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join $chain_problems "; "] : "4 chains of $lengths flip-flops"}]

# Check that test_mode gates both ends of every chain
set test_net [[pad_pin test_mode p2c] getNet]
set gated 0
foreach end {in out} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set gate [[ord::get_db_block] findInst "scan_${end}${chain}_gate"]
    if {$gate ne "NULL" && [[$gate findITerm B] getNet] eq $test_net} {
      incr gated
    }
  }
}
verdict scan_test_gates [expr {$gated == 8}] "$gated of 8 chain ends gated by test_mode"

# Check the scan enable reaches every scan flip-flop
set enable [pad_pin scan_en p2c]
set enabled 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
  foreach sink [sinks_of [$enable getNet]] {
    if {[[$sink getMTerm] getName] eq "SCE"} {
      incr enabled
    }
  }
}
verdict scan_enable [expr {$enabled == $scan_total}] "scan_en reaches $enabled of $scan_total scan flip-flops"

# Check the routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source [file join [file dirname [info script]] routing_layers.tcl]
set high_wires [high_wire_shapes $block]
verdict routing_layers [expr {$lowest eq "Metal2" && $highest eq "Metal5" && $high_wires == 0}] \
  "signals on $lowest to $highest, $high_wires signal shapes above Metal5"

# Check the spacing of wide TopMetal2 power lines
# Lines wider than 5 um that run side by side for over 50 um must be 5 um apart.
set wide {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lassign [microns $box] left bottom right top
      if {min($right - $left, $top - $bottom) > 5.0} {
        lappend wide [list $left $bottom $right $top]
      }
    }
  }
}
set close 0
for {set i 0} {$i < [llength $wide]} {incr i} {
  lassign [lindex $wide $i] left1 bottom1 right1 top1
  for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
    lassign [lindex $wide $j] left2 bottom2 right2 top2
    set space_x [expr {max($left2 - $right1, $left1 - $right2)}]
    set space_y [expr {max($bottom2 - $top1, $bottom1 - $top2)}]
    set run_x [expr {min($right1, $right2) - max($left1, $left2)}]
    set run_y [expr {min($top1, $top2) - max($bottom1, $bottom2)}]
    if {($space_y > 0 && $space_y < 5.0 && $run_x > 50.0) || ($space_x > 0 && $space_x < 5.0 && $run_y > 50.0)} {
      incr close
    }
  }
}
verdict topmetal2_spacing [expr {$close == 0}] "[llength $wide] wide TopMetal2 lines, $close pairs closer than 5 um over 50 um"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
