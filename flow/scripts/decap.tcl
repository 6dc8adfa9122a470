# Decoupling capacitors

source flow/scripts/load.tcl
load_stage $flow_dir/11_groute.odb 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [ord::microns_to_dbu 0.48]

# Bucket the placed cells and keep-outs by row height
# Keep-outs count as taken, so the macro halos stay free of decap.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [$block getRows]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Fill the gaps of every row with decap
# Decap goes in after global routing, because the repair there needs the free
# sites. Each gap of eight sites or more keeps two of them for the antenna
# diodes of detailed routing.
set decap8 [$db findMaster sg13g2_decap_8]
set decap4 [$db findMaster sg13g2_decap_4]
set decap8_sites [expr {[$decap8 getWidth] / $site}]
set decap4_sites [expr {[$decap4 getWidth] / $site}]
set count 0
set decap_sites 0
foreach row $rows {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set left [$row_box xMin]
  set right [$row_box xMax]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  lappend spans [list $right $right]
  set x $left
  foreach span $spans {
    lassign $span span_left span_right
    if {$span_right <= $left || $span_left >= $right} continue
    set first [expr {($x - $left + $site - 1) / $site}]
    set last [expr {($span_left - $left) / $site}]
    set gap [expr {$last - $first}]
    if {$gap >= 4} {
      set keep [expr {$gap >= 8 ? 2 : 0}]
      set cover [expr {$gap - $keep}]
      set position [expr {$left + ($first + $keep / 2) * $site}]
      while {$cover >= $decap4_sites} {
        set master [expr {$cover >= $decap8_sites ? $decap8 : $decap4}]
        set inst [odb::dbInst_create $block $master decap_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $position $y
        $inst setPlacementStatus PLACED
        set sites [expr {[$master getWidth] / $site}]
        set position [expr {$position + [$master getWidth]}]
        incr cover -$sites
        incr decap_sites $sites
        incr count
      }
    }
    set x [expr {max($x, $span_right)}]
  }
}
puts "placed $count decap cells over $decap_sites sites"
connect_supplies
check_placement -verbose

write_db $flow_dir/12_decap.odb
puts "wrote $flow_dir/12_decap.odb"
