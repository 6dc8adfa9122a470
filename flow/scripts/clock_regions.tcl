# Clock regions

# Find the band-buffer column
# The column's x extent and the bottom and top of its macros split the core
# into the five regions of the clock tree.
proc clock_region_bounds {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 1e12
  set x1 -1e12
  set y0 1e12
  set y1 -1e12
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
  if {$x0 > $x1} {
    error "no band-buffer macro found"
  }
  return [dict create column_west $x0 column_east $x1 south_edge $y0 north_edge $y1]
}

# Find the centres of the column's pin channels
# A gap of over 50 um between two band-buffer macros is a pin channel; the
# gaps between their backs are narrower.
proc column_channels {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set spans [lsort -real -index 0 $spans]
  set channels {}
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set below [lindex $spans [expr {$index - 1}] 1]
    set above [lindex $spans $index 0]
    if {$above - $below > 50} {
      lappend channels [expr {($above + $below) / 2.0}]
    }
  }
  return $channels
}

# Name the region of a point in microns
# The strips along the north and south edges span the whole core width, above
# and below the column.
proc clock_region {bounds x y} {
  if {$y > [dict get $bounds north_edge]} {
    return north
  }
  if {$y < [dict get $bounds south_edge]} {
    return south
  }
  if {$x < [dict get $bounds column_west]} {
    return west
  }
  if {$x > [dict get $bounds column_east]} {
    return east
  }
  return column
}

# Split the column at its middle for the tree
# Its registers lie in the two pin channels, which get a tap each.
proc clock_tap_group {bounds x y} {
  set region [clock_region $bounds $x $y]
  if {$region ne "column"} {
    return $region
  }
  set middle [expr {([dict get $bounds south_edge] + [dict get $bounds north_edge]) / 2.0}]
  return [expr {$y < $middle ? "column_south" : "column_north"}]
}

set clock_region_names {west column east north south}
set clock_tap_groups {west column_south column_north east north south}
