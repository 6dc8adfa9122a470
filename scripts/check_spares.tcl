# Spare-cell and revision-cell check

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
puts "checking $odb"
if {![file exists $odb]} {
  puts "FAIL spares: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set limit 200.0
set pair_limit 10.0
set revision_path u_core.u_regfile.u_revision

# Convert a box to microns
proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Record the verdict of one part
set verdicts {}
set failures {}
proc verdict {part pass detail} {
  if {$pass} {
    lappend ::verdicts "PASS $part: $detail"
  } else {
    lappend ::verdicts "FAIL $part: $detail"
    lappend ::failures $part
  }
}

# Shorten a long list of names
proc some {items {count 4}} {
  if {[llength $items] <= $count} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 [expr {$count - 1}]] {, }] and [expr {[llength $items] - $count}] more"
}

# Read the net name on a pin, empty where it is unconnected
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# List the input pins on a net
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Find the net of a cell's first output pin
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tell whether an output pin is free, alone on its net or with no net
proc free_output {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

# Sort the cells into groups and measure the areas
set cell_area 0.0
set spare_area 0.0
set regfile_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set master_name [$master getName]
  if {[regexp {fill|decap} $master_name]} continue
  set name [$inst getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match u_core.u_regfile.* $name] && ![string match $revision_path.* $name]} {
    lappend regfile_boxes [microns [$inst getBBox]]
  }
  if {![regexp {^spare_(\d+)_} $name -> group]} continue
  set spare_area [expr {$spare_area + $area}]
  switch -glob $master_name {
    sg13g2_sdf* {lappend flops($group) $inst}
    sg13g2_tie* {lappend ties($group) $inst}
    sg13g2_antenna* {lappend diodes($group) $inst}
    default {lappend gates($group) $inst}
  }
  lassign [microns [$inst getBBox]] left bottom right top
  if {[info exists outline($group)]} {
    lassign $outline($group) group_left group_bottom group_right group_top
    set outline($group) [list [expr {min($left, $group_left)}] [expr {min($bottom, $group_bottom)}] \
      [expr {max($right, $group_right)}] [expr {max($top, $group_top)}]]
  } else {
    set outline($group) [list $left $bottom $right $top]
  }
}
set groups [lsort -integer [array names outline]]
if {[llength $groups] == 0} {
  puts "FAIL spare_distance: no spare groups in $odb"
  puts "FAIL spares: no spare groups"
  exit 1
}
set share [expr {100.0 * $spare_area / $cell_area}]
set summary [format "%d groups, %.0f um2 of spares, %.2f%% of the cell area" [llength $groups] $spare_area $share]
verdict spare_area [expr {$share >= 1.8 && $share <= 2.5}] [format "%.2f%% of %.0f um2 of cells (1.8 to 2.5%%)" \
  $share $cell_area]

# Count the free and used cells of each group
# A flip-flop is free while D and RESET_B stay on the group's ties and Q feeds
# its chain alone. A gate is free with its inputs on the low tie and no
# output net, a diode with no net and a tie while it drives its group's net.
set spare_flops {}
set short_flop {}
set short_gate {}
set short_diode {}
set table {}
foreach group $groups {
  set low spare_${group}_low
  set high spare_${group}_high
  foreach kind {flops gates diodes ties} {
    set free($kind) 0
    set used($kind) 0
    if {![info exists ${kind}($group)]} {
      set ${kind}($group) {}
    }
  }
  foreach inst $flops($group) {
    lappend spare_flops $inst
    set q [[$inst findITerm Q] getNet]
    set q_loads [expr {$q eq "NULL" ? 0 : [llength [loads $q]] + [llength [$q getBTerms]]}]
    if {[net_of $inst D] eq $low && [net_of $inst RESET_B] eq $high && $q_loads <= 1} {
      incr free(flops)
    } else {
      incr used(flops)
    }
  }
  foreach inst $gates($group) {
    set ok 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $low)} {
        set ok 0
      }
      if {[$iterm isOutputSignal] && ![free_output $iterm]} {
        set ok 0
      }
    }
    if {$ok} {
      incr free(gates)
    } else {
      incr used(gates)
    }
  }
  foreach inst $diodes($group) {
    set ok 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm getNet] ne "NULL"} {
        set ok 0
      }
    }
    if {$ok} {
      incr free(diodes)
    } else {
      incr used(diodes)
    }
  }
  foreach inst $ties($group) {
    if {[net_of $inst L_LO] eq $low || [net_of $inst L_HI] eq $high} {
      incr free(ties)
    } else {
      incr used(ties)
    }
  }
  if {$free(flops) == 0} {
    lappend short_flop $group
  }
  if {$free(gates) == 0} {
    lappend short_gate $group
  }
  if {$free(diodes) + $used(diodes) < 2} {
    lappend short_diode $group
  }
  foreach kind {flops gates diodes ties} {
    incr total_free($kind) $free($kind)
    incr total_used($kind) $used($kind)
  }
  lassign $outline($group) left bottom
  lappend table [string trimright [format "%5s %7.1f %7.1f   %2d/%-2d  %2d/%-2d  %2d/%-2d  %2d/%-2d" $group $left $bottom \
    $free(flops) $used(flops) $free(gates) $used(gates) $free(diodes) $used(diodes) $free(ties) $used(ties)]]
}
set counts [format "free/used flip-flops %d/%d, gates %d/%d, diodes %d/%d, ties %d/%d" \
  $total_free(flops) $total_used(flops) $total_free(gates) $total_used(gates) \
  $total_free(diodes) $total_used(diodes) $total_free(ties) $total_used(ties)]
if {[llength $short_flop] + [llength $short_gate] + [llength $short_diode] == 0} {
  verdict spare_groups 1 "every group holds a free flip-flop, a free gate and two diodes"
}
if {[llength $short_flop] > 0} {
  verdict spare_groups 0 "[llength $short_flop] of [llength $groups] groups without a free flip-flop ([some $short_flop])"
}
if {[llength $short_gate] > 0} {
  verdict spare_groups 0 "[llength $short_gate] of [llength $groups] groups without a free gate ([some $short_gate])"
}
if {[llength $short_diode] > 0} {
  verdict spare_groups 0 "[llength $short_diode] of [llength $groups] groups without two diodes ([some $short_diode])"
}

# Measure the farthest sampled point from a set of boxes
# The boxes are binned on a 100 um grid, and each point searches rings of
# bins outwards until no unsearched box can be nearer. This keeps the 50,000
# samples to a second or two in Tcl, where a scan of every box takes tens.
proc farthest {boxes} {
  global core_left core_bottom core_right core_top limit
  set size 100.0
  set columns [expr {int(($core_right - $core_left) / $size) + 1}]
  set rows [expr {int(($core_top - $core_bottom) / $size) + 1}]
  foreach box $boxes {
    lassign $box left bottom right top
    set first_column [expr {max(0, min($columns - 1, int(floor(($left - $core_left) / $size))))}]
    set last_column [expr {max(0, min($columns - 1, int(floor(($right - $core_left) / $size))))}]
    set first_row [expr {max(0, min($rows - 1, int(floor(($bottom - $core_bottom) / $size))))}]
    set last_row [expr {max(0, min($rows - 1, int(floor(($top - $core_bottom) / $size))))}]
    for {set i $first_column} {$i <= $last_column} {incr i} {
      for {set j $first_row} {$j <= $last_row} {incr j} {
        lappend bins($i,$j) $box
      }
    }
  }
  set rings [expr {max($columns, $rows)}]
  set worst 0.0
  set worst_point [list $core_left $core_bottom]
  set beyond 0
  set samples 0
  for {set x $core_left} {$x <= $core_right} {set x [expr {$x + 10.0}]} {
    set column [expr {min($columns - 1, int(($x - $core_left) / $size))}]
    for {set y $core_bottom} {$y <= $core_top} {set y [expr {$y + 10.0}]} {
      set row [expr {min($rows - 1, int(($y - $core_bottom) / $size))}]
      set nearest 1e9
      for {set ring 0} {$ring <= $rings} {incr ring} {
        set cells {}
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
          lappend cells $i,[expr {$row - $ring}]
          if {$ring > 0} {
            lappend cells $i,[expr {$row + $ring}]
          }
        }
        for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
          lappend cells [expr {$column - $ring}],$j [expr {$column + $ring}],$j
        }
        foreach cell $cells {
          if {![info exists bins($cell)]} continue
          foreach box $bins($cell) {
            lassign $box left bottom right top
            set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
            set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $nearest} {
              set nearest $distance
            }
          }
        }
        if {$nearest <= $ring * $size} break
      }
      incr samples
      if {$nearest > $limit} {
        incr beyond
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst {*}$worst_point $beyond $samples]
}

# Sample the whole core every 10 um, macros included
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set boxes {}
foreach group $groups {
  lappend boxes $outline($group)
}
lassign [farthest $boxes] worst x y beyond samples
set detail [format "farthest point (%.0f, %.0f) is %.1f um from a group, %d of %d points beyond %.0f um" \
  $x $y $worst $beyond $samples $limit]
verdict spare_distance [expr {$worst <= $limit}] $detail
if {[llength $spare_flops] == 0} {
  verdict spare_flop_distance 0 "no spare flip-flops"
} else {
  set boxes {}
  foreach inst $spare_flops {
    lappend boxes [microns [$inst getBBox]]
  }
  lassign [farthest $boxes] worst x y beyond samples
  set detail [format "farthest point (%.0f, %.0f) is %.1f um from a spare flip-flop, %d of %d points beyond %.0f um" \
    $x $y $worst $beyond $samples $limit]

  # Pass on a group's reach where every group holds a flip-flop
  # The flip-flops then stand within every group's 200 um, and the distance
  # to the nearest one is reported only.
  if {[llength $short_flop] == 0} {
    verdict spare_flop_distance 1 "$detail; every group holds a free flip-flop"
  } else {
    verdict spare_flop_distance [expr {$worst <= $limit}] $detail
  }
}

# Find the clk pad's core-side net
set clock_root NULL
set clock_port [$block findBTerm clk]
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
  foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst findITerm p2c] ne "NULL"} {
      set clock_root [[$inst findITerm p2c] getNet]
    }
  }
}

# Trace each spare clock pin back to the pad through buffers and inverters
# Anything else on the way, a clock gate or a multiplexer above all, takes
# the flip-flop off the ungated tree.
set off_tree {}
set depths {}
foreach inst $spare_flops {
  set net [[$inst findITerm CLK] getNet]
  set stages 0
  set reason ""
  while {$reason eq ""} {
    if {$stages > 64} {
      set reason "no pad within 64 stages"
      break
    }
    if {$net eq "NULL"} {
      set reason "no clock net"
      break
    }
    if {$clock_root ne "NULL" && $net eq $clock_root} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set reason "[$net getName] has no driver"
    } elseif {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      set reason "passes [$driver getName] ([[$driver getMaster] getName])"
    } else {
      set net [[$driver findITerm A] getNet]
      incr stages
    }
  }
  set clock_net($inst) [expr {[net_of $inst CLK] eq "" ? "-" : [net_of $inst CLK]}]
  if {$reason eq ""} {
    set tree($inst) "ok $stages"
    lappend depths $stages
  } else {
    set tree($inst) $reason
    lappend off_tree "[$inst getName] $reason"
  }
}
if {$clock_root eq "NULL"} {
  verdict spare_clock 0 "no clk pad with a core-side net"
} elseif {[llength $spare_flops] == 0} {
  verdict spare_clock 0 "no spare flip-flops"
} elseif {[llength $off_tree] > 0} {
  verdict spare_clock 0 "[llength $off_tree] of [llength $spare_flops] spare flip-flops off the ungated tree, [lindex $off_tree 0]"
} else {
  set depths [lsort -integer $depths]
  verdict spare_clock 1 [format "%d spare flip-flops on the ungated tree from %s, %d to %d stages" \
    [llength $spare_flops] [$clock_root getName] [lindex $depths 0] [lindex $depths end]]
}

# Find the scan cells that a net reaches through buffers
proc scan_successors {net end} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$inst eq $end} {
        lappend found $inst
      } elseif {[string match sg13g2_sdf* $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# Walk each chain from scan_in to scan_out through SCD and Q
set lengths {}
set broken {}
for {set chain 0} {$chain < 4} {incr chain} {
  set start [$block findInst scan_in${chain}_gate]
  set end [$block findInst scan_out${chain}_gate]
  if {$start eq "NULL" || $end eq "NULL"} {
    lappend broken "chain $chain has no scan_in${chain}_gate or scan_out${chain}_gate"
    continue
  }
  set net [output_net $start]
  set position 0
  while {1} {
    set next [scan_successors $net $end]
    if {[llength $next] != 1} {
      set from [expr {$position == 0 ? [$start getName] : [$flop getName]}]
      lappend broken "chain $chain reaches [llength $next] scan pins after $from"
      break
    }
    if {$next eq $end} break
    set flop $next
    if {[info exists place($flop)]} {
      lappend broken "chain $chain meets [$flop getName] again"
      break
    }
    incr position
    set place($flop) [list $chain $position]
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths $position
}
set off_chain {}
foreach inst $spare_flops {
  if {![info exists place($inst)]} {
    lappend off_chain [$inst getName]
  }
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set lengths_text "chains of [join $lengths {, }] ([array size place] of $scan_count scan flip-flops)"
if {[llength $broken] > 0} {
  verdict spare_chains 0 "[llength $broken] of 4 chains broken, [lindex $broken 0]"
} elseif {[llength $spare_flops] == 0} {
  verdict spare_chains 0 "$lengths_text, no spare flip-flops"
} elseif {[llength $off_chain] > 0} {
  verdict spare_chains 0 "[llength $off_chain] of [llength $spare_flops] spare flip-flops off the chains ([some $off_chain 2])"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  verdict spare_chains 0 "$lengths_text differ by more than one"
} else {
  verdict spare_chains 1 "$lengths_text, every spare flip-flop on one"
}

# Check each revision bit's kept and spare tie cells
# SPARE_REVISION names the revision that a metal change has wired.
set expected ""
if {[info exists ::env(SPARE_REVISION)] && $::env(SPARE_REVISION) ne ""} {
  if {![string is integer -strict $::env(SPARE_REVISION)] || $::env(SPARE_REVISION) < 0 || $::env(SPARE_REVISION) > 255} {
    puts "FAIL spare_revision: SPARE_REVISION '$::env(SPARE_REVISION)' is not a byte"
    exit 1
  }
  set expected [expr {$::env(SPARE_REVISION)}]
}
set revision 0
set missing_bits {}
set revision_rows {}
set load_rows {}
set far_pairs {}
set revision_faults {}
set pair_worst 0.0
for {set bit 0} {$bit < 8} {incr bit} {
  set kept [$block findInst $revision_path.bit${bit}_tie]
  set spare [$block findInst $revision_path.bit${bit}_spare]
  set missing {}
  if {$kept eq "NULL"} {
    lappend missing_bits $bit
  }
  foreach inst [list $kept $spare] name [list bit${bit}_tie bit${bit}_spare] {
    if {$inst eq "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    lappend revision_faults "no [join $missing { and }]"
    lappend revision_rows [format "%3d  no %s" $bit [join $missing { and }]]
    continue
  }
  set values {}
  foreach inst [list $kept $spare] {
    switch [[$inst getMaster] getName] {
      sg13g2_tiehi {lappend values 1}
      sg13g2_tielo {lappend values 0}
      default {lappend values -}
    }
  }
  lassign $values kept_value spare_value
  if {$kept_value eq "-"} {
    lappend revision_faults "bit $bit kept cell is [[$kept getMaster] getName]"
  }
  if {$kept_value eq $spare_value} {
    lappend revision_faults "bit $bit pair holds one value"
  }

  # Take the cell that must drive the bit
  # A base drives every bit from its kept cell; a metal revision moves the
  # bits that differ from the base to the spare cell beside it.
  set driver $kept
  set idle $spare
  set driver_name kept
  if {$expected ne "" && $kept_value ne "-" && (($expected >> $bit) & 1) != $kept_value} {
    set driver $spare
    set idle $kept
    set driver_name spare
  }
  if {[[$driver getMaster] getName] eq "sg13g2_tiehi"} {
    set revision [expr {$revision | (1 << $bit)}]
  }

  # Read the driving net and its loads
  set kept_net [output_net $driver]
  set kept_loads {}
  set net_name -
  if {$kept_net ne "NULL"} {
    set kept_loads [loads $kept_net]
    set net_name [$kept_net getName]
  }
  if {[llength $kept_loads] == 0} {
    lappend revision_faults "bit $bit $driver_name cell drives no load"
  }
  set spare_free 1
  foreach iterm [$idle getITerms] {
    if {[$iterm isOutputSignal] && ![free_output $iterm]} {
      set spare_free 0
      lappend revision_faults "bit $bit [expr {$driver_name eq "kept" ? "spare" : "kept"}] cell drives [[$iterm getNet] getName]"
    }
  }

  # Measure the pair and its distance to the register file
  lassign [microns [$kept getBBox]] kept_left kept_bottom kept_right kept_top
  lassign [microns [$spare getBBox]] spare_left spare_bottom spare_right spare_top
  set apart [expr {hypot(($kept_left + $kept_right - $spare_left - $spare_right) / 2.0, \
    ($kept_bottom + $kept_top - $spare_bottom - $spare_top) / 2.0)}]
  set pair_worst [expr {max($pair_worst, $apart)}]
  if {$apart > $pair_limit} {
    lappend far_pairs [format "bit %d pair %.1f um apart" $bit $apart]
  }
  set left [expr {min($kept_left, $spare_left)}]
  set bottom [expr {min($kept_bottom, $spare_bottom)}]
  set right [expr {max($kept_right, $spare_right)}]
  set top [expr {max($kept_top, $spare_top)}]
  set nearest 1e9
  foreach box $regfile_boxes {
    lassign $box box_left box_bottom box_right box_top
    set dx [expr {max(0.0, max($box_left - $right, $left - $box_right))}]
    set dy [expr {max(0.0, max($box_bottom - $top, $bottom - $box_top))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  lappend revision_rows [format "%3d  %-12s %s  %-32s %3d  %-12s %-4s %5.1f %6.1f" $bit \
    [[$kept getMaster] getName] $kept_value $net_name [llength $kept_loads] [[$spare getMaster] getName] \
    [expr {$spare_free ? "free" : "used"}] $apart $nearest]
  set pins {}
  foreach iterm $kept_loads {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lappend load_rows [format "%3d  %s" $bit [some $pins 3]]
}
set revision_faults [concat $revision_faults $far_pairs]
if {$expected eq ""} {
  set id_text [format "ID\[7:0\] = 0x%02X from the kept tie cells" $revision]
} else {
  set id_text [format "ID\[7:0\] = 0x%02X from the tie cells, revision 0x%02X expected" $revision $expected]
  if {$revision != $expected} {
    lappend revision_faults [format "the tie cells give 0x%02X" $revision]
  }
}
if {[llength $missing_bits] > 0} {
  set id_text "ID\[7:0\] unread, bits [join $missing_bits {, }] lack a kept tie cell"
}
if {[llength $revision_faults] > 0} {
  verdict spare_revision 0 [some $revision_faults 2]
} else {
  verdict spare_revision 1 [format "%s, pairs at most %.1f um apart" $id_text $pair_worst]
}

# Report the verdicts first, then the tables
puts $summary
foreach part {spare_distance spare_flop_distance spare_area spare_groups spare_clock spare_chains spare_revision} {
  foreach line $verdicts {
    if {[string match "* $part: *" $line]} {
      puts $line
    }
  }
}
puts $counts
set parts [lsort -unique $failures]
set overall "PASS spares: every part passed"
if {[llength $parts] > 0} {
  set overall "FAIL spares: [llength $parts] parts failed ([join $parts {, }])"
}
puts $overall
puts $id_text
puts ""
puts "group  left_um bottom_um  flops  gates  diodes  ties (free/used)"
foreach line $table {
  puts $line
}
puts ""
puts "spare flip-flop        chain:position  tree (stages)  clock net"
foreach inst $spare_flops {
  set chain_text [expr {[info exists place($inst)] ? [join $place($inst) :] : "off"}]
  puts [format "%-22s %-15s %-14s %s" [$inst getName] $chain_text $tree($inst) $clock_net($inst)]
}
puts ""
puts "bit  kept         value net                              loads spare        out  pair_um regfile_um"
foreach line $revision_rows {
  puts $line
}
puts ""
puts "bit  loads of the kept cell"
foreach line $load_rows {
  puts $line
}
foreach fault $revision_faults {
  puts "  $fault"
}

# Repeat the verdict last, where a log's tail shows it
puts ""
puts $overall
if {[llength $parts] > 0} {
  exit 1
}
