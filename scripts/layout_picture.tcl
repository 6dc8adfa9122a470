# Dump the placed objects of a database for the layout picture
# Writes one line per object: kind, group, x0 y0 x1 y1 in um. Kinds are die,
# core, macro, pad, reg (a flip-flop, grouped by the unit its name gives),
# logic (any other logic cell) and clock (a clock buffer or gate).
# Filler, decap, tap and diode cells are left out, since they fill every row.

set odb $::env(CHECK_ODB)
set out $::env(PICTURE_DUMP)
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set f [open $out w]
proc box_um {rect} {
  global dbu
  format "%.2f %.2f %.2f %.2f" [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
    [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]
}
puts $f "die - [box_um [$block getDieArea]]"
puts $f "core - [box_um [$block getCoreArea]]"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
    set group $name
  } elseif {[$master isPad] || [string match sg13g2_IOPad* $cell] || [string match bondpad* $cell]} {
    set kind pad
    set group $cell
  } elseif {[regexp {^sg13g2_(fill|decap|antenna|tap)} $cell] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    continue
  } elseif {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)} $cell] && [regexp {^(clkbuf|clkload|cts|clk)} $name]} {
    set kind clock
    set group -
  } elseif {[regexp {^sg13g2_(s?dfr|dfrbp|sdfbb|dlh|dll|sdfrbp|dfrbpq|sdfrbpq)} $cell] || [string match "*\$_*DFF*" $name] || [string match "*\$_SDFF*" $name]} {
    set kind reg
    set parts [split $name .]
    set group [lindex $parts 1]
    if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
      set group [lindex $parts 0]
    }
    regsub {\\?\[.*$} $group {} group
  } else {
    set kind logic
    set group -
  }
  dict incr counts $kind
  puts $f "$kind $group [box_um [$inst getBBox]]"
}
close $f
dict for {kind count} $counts {
  puts "layout_picture: $count $kind objects"
}
puts "layout_picture: wrote $out"
