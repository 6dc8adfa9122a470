# Metal fill

# Fill every metal layer out to the seal ring
# density_fill covers only the core unless it is given an area, which would leave
# the pad ring gaps and the ring margin empty. The seal ring's corners reach 45 um
# into the die, so fill stops 50 um from the edge.
set seal_margin 50.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
density_fill -rules flow/scripts/fill_rules.json \
  -area [list $seal_margin $seal_margin [expr {$die_width - $seal_margin}] [expr {$die_height - $seal_margin}]]

# Remove Metal1 to Metal4 fill within 1 um of a macro
# The SRAM abstracts block Metal2 and Metal4 only in strips, and density_fill puts
# fill between them, inside the macro.
set margin [ord::microns_to_dbu 1.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} {
    continue
  }
  set rect [$fill getRect]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {[$rect xMin] < $right && [$rect xMax] > $left && [$rect yMin] < $top && [$rect yMax] > $bottom} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "metal fill done, $removed fill shapes removed at the macros"
