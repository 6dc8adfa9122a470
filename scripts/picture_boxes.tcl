# Picture box helpers

# Convert a box to um
proc microns {box {digits 2}} {
  set units {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend units [format "%.${digits}f" [ord::dbu_to_microns $value]]
  }
  return [join $units " "]
}

# Grow a box to cover another
proc extend {outline box} {
  if {$outline eq ""} {
    return $box
  }
  lassign $outline left bottom right top
  lassign $box box_left box_bottom box_right box_top
  return [list [expr {min($left, $box_left)}] [expr {min($bottom, $box_bottom)}] \
    [expr {max($right, $box_right)}] [expr {max($top, $box_top)}]]
}
