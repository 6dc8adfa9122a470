# Spare-cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Size one group
# The mix is derived in doc/floorplan.rst. The flip-flops lead the row, the two
# tie cells and the two unconnected antenna diodes end it, and the cells stand
# two sites apart for the placement padding.
set members {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_a21o_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_nand3_1
  sg13g2_nor3_1 sg13g2_xor2_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_buf_4
  sg13g2_tielo sg13g2_tiehi sg13g2_antennanp sg13g2_antennanp}
set gap 0.96
set cell_widths 0.0
foreach name $members {
  set cell_widths [expr {$cell_widths + [ord::dbu_to_microns [[$db findMaster $name] getWidth]]}]
}
set group_width [expr {$cell_widths + $gap * ([llength $members] - 1)}]
puts [format "group of %d cells, %.0f um2, %.1f um wide" [llength $members] [expr {$cell_widths * 3.78}] $group_width]

# Read the core, the macros and the keep-outs
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_left 1e9
  set pin_right -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [microns [$iterm getBBox]] left bottom right top
    set pin_left [expr {min($pin_left, $left)}]
    set pin_right [expr {max($pin_right, $right)}]
  }
  lappend macros [list {*}[microns [$inst getBBox]] [$inst getOrient] $pin_left $pin_right]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [microns [$blockage getBBox]]
}
proc inside {x y boxes {margin 0.0}} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 1
    }
  }
  return 0
}

# Index the row segments by row number
# Rows within 2.2 um of a macro are cut, so a group's place is taken from the
# rows that exist.
set row_height 3.78
set row_segments [dict create]
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] left bottom right top
  dict lappend row_segments [expr {round(($bottom - $core_bottom) / $row_height)}] [list $left $right]
}

# Find the middle of the row nearest y that holds a group at x
# Only the row holding y and its two neighbours are tried; none gives "".
proc row_for {x y} {
  global row_segments core_bottom row_height group_width
  set index [expr {int(floor(($y - $core_bottom) / $row_height))}]
  set tries {}
  foreach candidate [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set middle [expr {$core_bottom + ($candidate + 0.5) * $row_height}]
    lappend tries [list [expr {abs($middle - $y)}] $candidate $middle]
  }
  foreach try [lsort -real -index 0 $tries] {
    lassign $try distance candidate middle
    if {![dict exists $row_segments $candidate]} continue
    foreach segment [dict get $row_segments $candidate] {
      lassign $segment left right
      if {$x - $group_width / 2.0 >= $left - 0.001 && $x + $group_width / 2.0 <= $right + 0.001} {
        return $middle
      }
    }
  }
  return ""
}

# Put a group's left edge on the site grid and return its centre
proc site_centre {x} {
  global core_left group_width
  return [expr {$core_left + round(($x - $group_width / 2.0 - $core_left) / 0.48) * 0.48 + $group_width / 2.0}]
}

# Check that a group's row at (x, y) misses every macro and keep-out
proc box_clear {x y} {
  global group_width row_height macros keep_outs core_left core_right core_bottom core_top
  if {$x - $group_width / 2.0 < $core_left || $x + $group_width / 2.0 > $core_right ||
      $y - $row_height / 2.0 < $core_bottom || $y + $row_height / 2.0 > $core_top} {
    return 0
  }
  for {set probe_x [expr {$x - $group_width / 2.0}]} {$probe_x <= $x + $group_width / 2.0 + 5.0} {set probe_x [expr {$probe_x + 5.0}]} {
    foreach probe_y [list [expr {$y - $row_height / 2.0 + 0.1}] [expr {$y + $row_height / 2.0 - 0.1}]] {
      if {[inside $probe_x $probe_y $macros 2.0] || [inside $probe_x $probe_y $keep_outs]} {
        return 0
      }
    }
  }
  return 1
}

# Find the first row past a pin edge's keep-out that holds a group at x
proc free_row {x y direction} {
  global row_height core_bottom core_top
  for {set rows 1} {$rows < 8} {incr rows} {
    set y [expr {$y + $direction * $row_height}]
    if {$y < $core_bottom || $y > $core_top} break
    set middle [row_for $x $y]
    if {$middle ne "" && [box_clear $x $middle]} {
      return $middle
    }
  }
  return ""
}

# Collect the places a group can take
# Open rows take a group anywhere. Beside a macro the halo is opened in the row
# against its long edges, along the back edge and beyond the ends of the pin
# row on the pin edge, because the pins need the halo for access. Along the
# rest of the pin edge a group takes the first free row beyond the keep-out.
set step 20.0
set places {}
for {set grid_x [expr {$core_left + 25.0}]} {$grid_x < $core_right - 25.0} {set grid_x [expr {$grid_x + $step}]} {
  set x [site_centre $grid_x]
  for {set y [expr {$core_bottom + 5.0}]} {$y < $core_top - 5.0} {set y [expr {$y + $step}]} {
    set middle [row_for $x $y]
    if {$middle ne "" && [box_clear $x $middle]} {
      lappend places [list $x $middle open]
    }
  }
}
foreach macro $macros {
  lassign $macro left bottom right top orient pin_left pin_right
  set above [expr {$top + $row_height / 2.0}]
  set below [expr {$bottom - $row_height / 2.0}]
  if {$orient eq "R0"} {
    set back_y $above
    set pin_y $below
  } else {
    set back_y $below
    set pin_y $above
  }
  set first [expr {$left + $group_width / 2.0 + 0.5}]
  set last [expr {$right - $group_width / 2.0 - 0.5}]
  set positions {}
  for {set x $first} {$x < $last} {set x [expr {$x + 5.0}]} {
    lappend positions [site_centre $x]
  }
  lappend positions [site_centre $last]
  foreach x $positions {
    set middle [row_for $x $back_y]
    if {$middle ne ""} {
      lappend places [list $x $middle halo]
    }
    set clear [expr {$x < $pin_left - $group_width || $x > $pin_right + $group_width}]
    set middle [row_for $x $pin_y]
    if {$clear && $middle ne ""} {
      lappend places [list $x $middle halo]
    }
    set middle [free_row $x $pin_y [expr {$pin_y > $top ? 1 : -1}]]
    if {$middle ne ""} {
      lappend places [list $x $middle open]
    }
  }
}
puts "[llength $places] candidate places"

# Sample the core every 10 um, macros included, as the spare check does
set points {}
set distances {}
for {set x $core_left} {$x <= $core_right} {set x [expr {$x + 10.0}]} {
  for {set y $core_bottom} {$y <= $core_top} {set y [expr {$y + 10.0}]} {
    lappend points [list $x $y]
    lappend distances 1e9
  }
}

# Measure from a point to the outline of a group
set half_width [expr {$group_width / 2.0}]
set half_height [expr {$row_height / 2.0}]

# Take a place for a group
# The places that the group would overlap are dropped, and each sampled
# point keeps its distance to the nearest group.
set groups {}
proc add_group {place} {
  global groups places points distances row_height group_width half_width half_height
  lappend groups $place
  lassign $place gx gy
  set kept {}
  foreach candidate $places {
    lassign $candidate x y
    if {abs($y - $gy) > 2.0 * $row_height || abs($x - $gx) > $group_width + 1.0} {
      lappend kept $candidate
    }
  }
  set places $kept
  set updated {}
  foreach point $points distance $distances {
    lassign $point x y
    lappend updated [expr {min($distance, hypot(max(abs($x - $gx) - $half_width, 0.0), max(abs($y - $gy) - $half_height, 0.0)))}]
  }
  set distances $updated
}

# Seed the long sides of macros whose interior lies near the reach
# The search below closes a gap between two groups in a row by a group
# centred on the gap's worst point, which must clear both neighbours, so it
# fails where a side may leave less than half a group uncovered past a
# group's end. For each long side of a macro this allowance is
# d = sqrt(200^2 - v^2), at the sampled rows inside the macro that the side
# is nearer to, with v the distance to the side's first free row. A side with
# d under half a group gets groups along its whole length first, at an even
# pitch that leaves at most 2d between them.
set reach 197.0
foreach macro $macros {
  lassign $macro left bottom right top orient
  set centre [site_centre [expr {($left + $right) / 2.0}]]
  set back_y [expr {$orient eq "R0" ? $top + $row_height / 2.0 : $bottom - $row_height / 2.0}]
  set pin_y [expr {$orient eq "R0" ? $bottom - $row_height / 2.0 : $top + $row_height / 2.0}]
  set sides [list back [row_for $centre $back_y] halo pin [free_row $centre $pin_y [expr {$pin_y > $top ? 1 : -1}]] open]
  set allowance [dict create back 1e9 pin 1e9]
  for {set y $core_bottom} {$y <= $core_top} {set y [expr {$y + 10.0}]} {
    if {$y <= $bottom || $y >= $top} continue
    set nearest ""
    foreach {side middle kind} $sides {
      if {$middle eq ""} continue
      set distance [expr {abs($middle - $y) - $row_height / 2.0}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $side $distance]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest side distance
    set beyond [expr {$distance < 200.0 ? sqrt(200.0 ** 2 - $distance ** 2) : 0.0}]
    dict set allowance $side [expr {min([dict get $allowance $side], $beyond)}]
  }
  foreach {side middle kind} $sides {
    set beyond [dict get $allowance $side]
    if {$middle eq "" || $beyond >= $group_width / 2.0} continue
    set length [expr {$right - $left}]
    set count [expr {int(ceil(($length - $group_width) / ($group_width + 2.0 * $beyond - 1.0))) + 1}]
    set first [expr {$left + $group_width / 2.0 + 0.5}]
    set pitch [expr {($length - $group_width - 1.0) / ($count - 1)}]
    for {set index 0} {$index < $count} {incr index} {
      set x [site_centre [expr {$first + $index * $pitch}]]
      set row [row_for $x $middle]
      if {$row eq ""} {
        fail [format "no row for a seeded group at (%.1f, %.1f)" $x $middle]
      }
      add_group [list $x $row $kind]
    }
    puts [format "seeded %d groups along the %s side of the %.1f x %.1f um macro at (%.0f, %.0f), %.1f um past each" \
      $count $side $length [expr {$top - $bottom}] $left $bottom $beyond]
  }
}

# Add groups at the place nearest the farthest point
# Groups go on until every point is within 197 um of one, which leaves room
# for the snap to the rows under the 200 um rule. A point within 200 um that
# no place can bring nearer is settled as it is. The count follows from that
# reach and the share from the mix, never from the utilization.
set settled 0.0
while {1} {
  set worst -1.0
  set worst_index 0
  set i 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $i
    }
    incr i
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $points $worst_index] px py
  set best ""
  set best_distance 1e9
  set best_offset 1e9
  foreach place $places {
    lassign $place x y
    set distance [expr {hypot(max(abs($x - $px) - $half_width, 0.0), max(abs($y - $py) - $half_height, 0.0))}]
    if {$distance < $best_distance - 0.5 || ($distance < $best_distance + 0.5 && abs($x - $px) < $best_offset)} {
      set best_distance [expr {min($distance, $best_distance)}]
      set best_offset [expr {abs($x - $px)}]
      set best $place
    }
  }
  if {$best_distance >= $worst || $best in $groups} {
    if {$worst > 200.0} {
      fail [format "no place comes nearer than %.1f um to (%.0f, %.0f)" $best_distance $px $py]
    }
    set settled [expr {max($settled, $worst)}]
    lset distances $worst_index 0.0
    continue
  }
  add_group $best
}
puts [format "%d groups, farthest sampled point %.1f um from a group" [llength $groups] [expr {max($worst, $settled)}]]

# Find the row over x whose middle lies nearest y
proc row_near {x y} {
  set best NULL
  set best_distance 1e9
  foreach row [[ord::get_db_block] getRows] {
    lassign [microns [$row getBBox]] left bottom right top
    if {$x < $left || $x >= $right} continue
    set distance [expr {abs(($bottom + $top) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  return $best
}

# Open the keep-outs over one group's row
# Each keep-out that the box overlaps is cut into the parts around it.
proc open_halo {left bottom right top} {
  global block dbu
  foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] block_left block_bottom block_right block_top
    if {$block_left >= $right || $block_right <= $left || $block_bottom >= $top || $block_top <= $bottom} continue
    odb::dbBlockage_destroy $blockage
    set pieces [list \
      [list $block_left $block_bottom $left $block_top] \
      [list $right $block_bottom $block_right $block_top] \
      [list [expr {max($left, $block_left)}] $block_bottom [expr {min($right, $block_right)}] $bottom] \
      [list [expr {max($left, $block_left)}] $top [expr {min($right, $block_right)}] $block_top]]
    foreach piece $pieces {
      lassign $piece piece_left piece_bottom piece_right piece_top
      if {$piece_right - $piece_left > 0.01 && $piece_top - $piece_bottom > 0.01} {
        odb::dbBlockage_create $block [expr {round($piece_left * $dbu)}] [expr {round($piece_bottom * $dbu)}] \
          [expr {round($piece_right * $dbu)}] [expr {round($piece_top * $dbu)}]
      }
    }
  }
}

# Find the clock and scan enable nets of the spare flip-flops
# The flip-flops hang on the clock pad's own net, the ungated tree.
lassign [pad_net clk p2c] clock_pin clock_net
lassign [pad_net scan_en p2c] scan_pin scan_enable

# Place the groups
# Every group is snapped to its row and fixed ahead of the stitching and the
# tree, so that the chains take the flip-flops in place and the tree takes
# them as ungated sinks. The rows of a group in a halo are opened.
set index 0
set fixed 0
foreach group $groups {
  lassign $group gx gy kind
  set row [row_near $gx $gy]
  if {$row eq "NULL"} {
    fail [format "no row under the spare place (%.1f, %.1f)" $gx $gy]
  }
  lassign [microns [$row getBBox]] row_left y row_right
  set x [expr {$row_left + round(($gx - $group_width / 2.0 - $row_left) / 0.48) * 0.48}]
  if {$x < $row_left || $x + $group_width > $row_right} {
    fail [format "spare group %d at (%.1f, %.1f) leaves its row" $index $gx $gy]
  }
  set orient [$row getOrient]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  set group_left $x
  set flops 0
  set counts [dict create]
  foreach name $members {
    set kind_name [string range $name 7 end]
    dict incr counts $kind_name
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${index}_${kind_name}_[dict get $counts $kind_name]]
    switch -glob $name {
      sg13g2_sdfrbp* {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm SCE] connect $scan_enable
        incr flops
      }
      sg13g2_tielo {
        [$inst findITerm L_LO] connect $low
      }
      sg13g2_tiehi {
        [$inst findITerm L_HI] connect $high
      }
      sg13g2_antennanp {
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $gap}]
  }
  if {$kind eq "halo"} {
    open_halo $group_left $y $x [expr {$y + $row_height}]
    incr fixed
  }
  incr index
}
connect_supplies
puts "placed $index groups, $fixed of them in opened halos, [expr {2 * $index}] spare flip-flops"

# Keep the spare gates, ties and diodes through repair
# The flip-flops stay free, because the tree builder cannot connect the clock
# pin of a dont_touch cell.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets {spare_*_low spare_*_high}]

# Report the spare area
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spare area %.0f um2, %.2f%% of the cell area before the tree and repair" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
