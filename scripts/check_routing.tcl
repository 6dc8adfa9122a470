# Routing layer check

set odb $::env(CHECK_ODB)
if {![file isfile $odb]} {
  puts "FAIL routing_layers: no database at $odb"
  exit 1
}
puts "checking $odb"
read_db $odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] routing_layers.tcl]

# Take the layer bounds and the routed wire above them
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "FAIL routing_layers: no routed signal net in $odb"
  exit 1
}
set high [high_wire_shapes $block]
set detail "$routed routed signal nets on $lowest to $highest, $high signal shapes above Metal5"
if {$lowest ne "Metal2" || $highest ne "Metal5" || $high > 0} {
  puts "FAIL routing_layers: $detail"
  exit 1
}
puts "PASS routing_layers: $detail"
