# Routed utilization check

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
puts "checking $odb"
read_db $odb
set block [ord::get_db_block]

# Sort the instances by what they add to the core
# Decap and filler cells are left out because they only occupy row sites that
# logic left empty. The kit has no tap or end-cap cells, but any such master
# would be left out for the same reason. Spares, tie cells and antenna diodes
# are ordinary placed cells and count.
set spares 0
foreach group {logic antenna macro decap filler tap} {
  set count($group) 0
  set area($group) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set group macro
  } elseif {![$master isCore]} {
    continue
  } elseif {[string match sg13g2_decap_* $name]} {
    set group decap
  } elseif {[string match sg13g2_fill_* $name] || $type eq "CORE_SPACER"} {
    set group filler
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set group tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set group antenna
  } else {
    set group logic
  }
  incr count($group)
  set area($group) [expr {$area($group) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}

# Print the areas
puts [format "  %-34s %8s %12s" group cells "area (um2)"]
puts [format "  %-34s %8d %12.0f" "logic cells ($spares spares included)" $count(logic) $area(logic)]
puts [format "  %-34s %8d %12.0f" "antenna diodes" $count(antenna) $area(antenna)]
puts [format "  %-34s %8d %12.0f" "macros" $count(macro) $area(macro)]
puts [format "  %-34s %8d %12.0f" "decap, left out" $count(decap) $area(decap)]
puts [format "  %-34s %8d %12.0f" "filler, left out" $count(filler) $area(filler)]
puts [format "  %-34s %8d %12.0f" "tap and end cap, left out" $count(tap) $area(tap)]

# Measure utilization against the core
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used [expr {$area(logic) + $area(antenna) + $area(macro)}]
set utilization [expr {100.0 * $used / $core_area}]

# Judge against 52% within one point
set low 51.0
set high 53.0
set detail [format "%.0f um2 of cells and macros in a %.2f x %.2f um core (%.0f um2) is %.2f%% (%.1f to %.1f%%)" \
  $used $core_width $core_height $core_area $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  puts "FAIL utilization: $detail"
  exit 1
}
puts "PASS utilization: $detail"
