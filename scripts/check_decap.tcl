# Decap share check

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
puts "checking $odb"
read_db $odb
set block [ord::get_db_block]
set least 60.0

# Count the row sites
set site_area 0.0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_area [expr {$site_area + [$row getSiteCount] * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
}

# Split the cell area into logic, decap and plain fill
# Plain fill counts as empty, since it could have been decap.
set logic 0.0
set decap 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap [expr {$decap + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    set logic [expr {$logic + $area}]
  }
}
set empty [expr {$site_area - $logic}]
set share [expr {100.0 * $decap / $empty}]

set detail [format "decap covers %.0f of %.0f um2 of empty row sites, %.1f%% (at least %.0f%%)" $decap $empty $share $least]
if {$share < $least} {
  puts "FAIL decap_share: $detail"
  exit 1
}
puts "PASS decap_share: $detail"
