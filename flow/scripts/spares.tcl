# Spare-cell groups

source flow/scripts/load.tcl
load_stage $flow_dir/9_repair.odb 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measure the logic cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Size one group and the number of groups
# A group is one row of gates whose inputs share a tie cell. It holds no
# flip-flop, because a dont_touch flop stops the tree builder.
set gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_a21oi_2 sg13g2_o21ai_1
  sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_and2_2 sg13g2_or2_2}
# Cells stand two sites apart, which the placement padding needs.
set gap 0.96
set cell_widths [expr {[ord::dbu_to_microns [[$db findMaster sg13g2_tielo] getWidth]]}]
foreach name $gates {
  set cell_widths [expr {$cell_widths + [ord::dbu_to_microns [[$db findMaster $name] getWidth]]}]
}
set group_width [expr {$cell_widths + $gap * [llength $gates]}]
set group_area [expr {$cell_widths * 3.78}]
set wanted [expr {int(ceil(0.02 * $cell_area / $group_area))}]
puts [format "cell area %.0f um2, group %.1f um wide, %d groups for 2%%" $cell_area $group_width $wanted]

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

# Collect the places a group can take
# Open rows take a group anywhere. Beside a macro the halo is opened in the row
# against its long edges, along the back edge and beyond the ends of the pin
# row on the pin edge, because the pins need the halo for access.
set step 20.0
set places {}
for {set x [expr {$core_left + 25.0}]} {$x < $core_right - 25.0} {set x [expr {$x + $step}]} {
  for {set y [expr {$core_bottom + 5.0}]} {$y < $core_top - 5.0} {set y [expr {$y + $step}]} {
    if {![inside $x $y $macros 2.0] && ![inside $x $y $keep_outs]} {
      lappend places [list $x $y open]
    }
  }
}
set row_height 3.78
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
  for {set x $first} {$x < $last} {set x [expr {$x + $step}]} {
    lappend positions $x
  }
  lappend positions $last
  foreach x $positions {
    if {$back_y > $core_bottom && $back_y < $core_top} {
      lappend places [list $x $back_y halo]
    }
    set clear [expr {$x < $pin_left - $group_width || $x > $pin_right + $group_width}]
    if {$clear && $pin_y > $core_bottom && $pin_y < $core_top} {
      lappend places [list $x $pin_y halo]
    }
    set outside_y [expr {$pin_y + ($pin_y > $top ? 10.0 : -10.0)}]
    if {$outside_y > $core_bottom && $outside_y < $core_top && ![inside $x $outside_y $macros]} {
      lappend places [list $x $outside_y open]
    }
  }
}
puts "[llength $places] candidate places"

# Sample the core, macros included
set points {}
set distances {}
for {set x [expr {$core_left + 5.0}]} {$x < $core_right} {set x [expr {$x + $step}]} {
  for {set y [expr {$core_bottom + 5.0}]} {$y < $core_top} {set y [expr {$y + $step}]} {
    lappend points [list $x $y]
    lappend distances 1e9
  }
}

# Measure from a point to the outline of a group
set half_width [expr {$group_width / 2.0}]
set half_height [expr {$row_height / 2.0}]

# Add groups at the place nearest the farthest point
# Groups go on until every point is within 195 um, which leaves room for the
# legalizer's moves under the 200 um rule, and then until the area is reached.
# A point that no place can bring nearer ends the search.
set groups {}
set reach 195.0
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
  if {$worst <= $reach && ![info exists covered]} {
    set covered $worst
  }
  if {$worst <= $reach && [llength $groups] >= $wanted} {
    break
  }
  lassign [lindex $points $worst_index] px py
  set best ""
  set best_distance 1e9
  foreach place $places {
    lassign $place x y
    set distance [expr {hypot(max(abs($x - $px) - $half_width, 0.0), max(abs($y - $py) - $half_height, 0.0))}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $place
    }
  }
  if {$best_distance >= $worst || $best in $groups} {
    if {$worst > $reach} {
      puts [format "no place comes nearer than %.1f um to (%.0f, %.0f)" $best_distance $px $py]
      break
    }

    # Settle a covered point that no place brings nearer, and go on for area
    lset distances $worst_index 0.0
    continue
  }
  lappend groups $best
  lassign $best gx gy kind

  # Drop the halo places that the new group would overlap
  if {$kind eq "halo"} {
    set kept {}
    foreach place $places {
      lassign $place x y place_kind
      if {$place_kind ne "halo" || abs($y - $gy) > 1.0 || abs($x - $gx) > $group_width + 1.0} {
        lappend kept $place
      }
    }
    set places $kept
  }
  set updated {}
  foreach point $points distance $distances {
    lassign $point x y
    lappend updated [expr {min($distance, hypot(max(abs($x - $gx) - $half_width, 0.0), max(abs($y - $gy) - $half_height, 0.0)))}]
  }
  set distances $updated
}
if {![info exists covered]} {
  set covered $worst
}
puts [format "%d groups, farthest sampled point %.1f um from a group" [llength $groups] $covered]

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

# Place the groups
# Groups in an opened halo are placed and fixed there, since nothing else may
# use those rows. The others are placed at their point and legalized with the
# rest of the design.
set index 0
set fixed 0
foreach group $groups {
  lassign $group gx gy kind
  set x [expr {$gx - $group_width / 2.0}]
  set y $gy
  set orient R0
  if {$kind eq "halo"} {
    set row [row_near $gx $gy]
    if {$row eq "NULL"} {
      fail [format "no row under the halo place (%.1f, %.1f)" $gx $gy]
    }
    lassign [microns [$row getBBox]] row_left y row_right
    set x [expr {$row_left + round(($x - $row_left) / 0.48) * 0.48}]
    set orient [$row getOrient]
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${index}_tie]
  set net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L_LO] connect $net
  set members [list $tie]
  foreach name $gates {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${index}_[string range $name 7 end]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend members $inst
  }
  set group_left $x
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus [expr {$kind eq "halo" ? "FIRM" : "PLACED"}]
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $gap}]
  }
  if {$kind eq "halo"} {
    open_halo $group_left $y $x [expr {$y + $row_height}]
    incr fixed
  }
  incr index
}
connect_supplies
puts "placed $index groups, $fixed of them in opened halos"

# Keep the spares through later repair
set_dont_touch [get_cells spare_*]

# Legalize around the spares
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# Report the spare area
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "spare area %.0f um2, %.2f%% of the cell area" $spare_area [expr {100.0 * $spare_area / $cell_area}]]

write_db $flow_dir/10_spares.odb
puts "wrote $flow_dir/10_spares.odb"
