# Database with a grown core

# Widen the core of a routed copy by 100 um on every side, which must take the
# routed utilization out of its band. Reads CASE_ODB, writes CASE_OUT.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set step [expr {round([ord::microns_to_dbu 100.0])}]
$block setCoreArea [odb::new_Rect [expr {[$core xMin] - $step}] [expr {[$core yMin] - $step}] \
  [expr {[$core xMax] + $step}] [expr {[$core yMax] + $step}]]
write_db $::env(CASE_OUT)
puts "wrote $::env(CASE_OUT) with a [ord::dbu_to_microns [[$block getCoreArea] dx]] x [ord::dbu_to_microns [[$block getCoreArea] dy]] um core"
