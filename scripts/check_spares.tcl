# Spare-cell distance check

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
puts "checking $odb"
read_db $odb
set block [ord::get_db_block]
set limit 200.0

# Convert a box to microns
proc microns {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Gather each group's outline and area
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$inst getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {fill|decap} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(\d+)_} $name -> group]} continue
  set spare_area [expr {$spare_area + $area}]
  lassign [microns [$inst getBBox]] left bottom right top
  if {[info exists outline($group)]} {
    lassign $outline($group) group_left group_bottom group_right group_top
    set outline($group) [list [expr {min($left, $group_left)}] [expr {min($bottom, $group_bottom)}] \
      [expr {max($right, $group_right)}] [expr {max($top, $group_top)}]]
  } else {
    set outline($group) [list $left $bottom $right $top]
  }
}
set groups [array size outline]
if {$groups == 0} {
  puts "FAIL spare_distance: no spare groups in $odb"
  exit 1
}
puts [format "%d groups, %.0f um2 of spares, %.2f%% of the cell area" $groups $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]

# Sample the whole core every 10 um, macros included
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set boxes {}
foreach group [array names outline] {
  lappend boxes $outline($group)
}
set worst 0.0
set worst_point {}
set beyond 0
set samples 0
for {set x $core_left} {$x <= $core_right} {set x [expr {$x + 10.0}]} {
  for {set y $core_bottom} {$y <= $core_top} {set y [expr {$y + 10.0}]} {
    set nearest 1e9
    foreach box $boxes {
      lassign $box left bottom right top
      set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
      set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0.0)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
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

# Report the farthest point
set detail [format "farthest point (%.0f, %.0f) is %.1f um from a group, %d of %d points beyond %.0f um" \
  {*}$worst_point $worst $beyond $samples $limit]
if {$worst > $limit} {
  puts "FAIL spare_distance: $detail"
  exit 1
}
puts "PASS spare_distance: $detail"
