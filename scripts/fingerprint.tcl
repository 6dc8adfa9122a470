# Instance list of the base

proc fail {message} {
  puts "FAIL fingerprint: $message"
  exit 1
}

foreach name {CHECK_ODB FINGERPRINT_INSTANCES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set odb $::env(CHECK_ODB)
set output $::env(FINGERPRINT_INSTANCES)
if {![file readable $odb]} {
  fail "cannot read $odb"
}
puts "reading $odb"
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$odb holds no block"
}

# Collect every instance, physical cells included
# The location is the lower-left corner of the placed cell, as a DEF gives it,
# in database units.
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
if {[llength $lines] == 0} {
  fail "$odb has no instances"
}

# Write them sorted by name
set out [open $output w]
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "wrote $output: [llength $lines] instances"
