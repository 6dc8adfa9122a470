# Pinout document

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/final.odb"}]
set output [expr {[info exists ::env(PINOUT_FILE)] ? $::env(PINOUT_FILE) : "doc/pinout.rst"}]
if {![file readable $odb]} {
  puts "FAIL: cannot read $odb"
  exit 1
}
puts "reading $odb"
read_db $odb
set block [ord::get_db_block]

# Convert database units to a table entry
proc microns {value} {
  return [format "%.2f" [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Find the edge nearest to a pad
proc edge_of {inst} {
  global die
  set box [$inst getBBox]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $smallest} {
      set nearest $side
      set smallest $distance
    }
  }
  return $nearest
}

# Collect every pad with its bond pad
# The pad placer names each bond pad IO_BOND_ and its pad instance, and the bond
# pad sits on the signal or supply net that the pad carries.
set pads 0
set bond_size ""
foreach side {west north east south} {
  set rows($side) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  incr pads
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    puts "FAIL: pad [$inst getName] has no bond pad"
    exit 1
  }
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    puts "FAIL: bond pad [$bond getName] is not connected"
    exit 1
  }

  # Name the signal by its port and the supply by its net
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    set signal [$net getName]
    set direction [string tolower $type]
  } else {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      puts "FAIL: net [$net getName] of pad [$inst getName] has [llength $bterms] ports"
      exit 1
    }
    set signal [[lindex $bterms 0] getName]
    set direction [string tolower [[lindex $bterms 0] getIoType]]
  }

  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side [edge_of $inst]
  set position [expr {$side in {west east} ? $y : $x}]
  lappend rows($side) [list $position $signal $direction $master [microns $x] [microns $y]]
  set bond_size [format "%g x %g" [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
}
if {$pads == 0} {
  puts "FAIL: no pad cells in $odb"
  exit 1
}

# Write a simple table
proc table {channel header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set index 0
    foreach entry $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $entry])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  puts $channel $rule
  foreach row [list $header {} {*}$rows] {
    if {$row eq {}} {
      puts $channel $rule
      continue
    }
    set cells {}
    foreach entry $row width $widths {
      lappend cells [format "%-*s" $width $entry]
    }
    puts $channel [string trimright [join $cells "  "]]
  }
  puts $channel $rule
}

# Write the document
set channel [open $output w]
puts $channel "Pinout"
puts $channel "======"
puts $channel ""
puts $channel [join [list \
  "The BRC has $pads pad cells on a $die_width x $die_height um die, each bonded through a $bond_size um bond pad" \
  "outside the pad ring. The tables give the signal or supply of every pad and the centre of its bond pad in um" \
  "from the lower-left corner of the die, from south to north on the west and east edges and from west to east" \
  "on the north and south edges. The page is generated from the final database by" \
  "``CHECK_ODB=build/flow/final.odb openroad -exit scripts/pinout.tcl``, and ``scripts/check_pinout.sh``" \
  "holds it to the database."] "\n"]
# Name the run whose database the tables come from, when it is given
if {[info exists ::env(PINOUT_RUN)] && $::env(PINOUT_RUN) ne ""} {
  puts $channel ""
  puts $channel "The tables come from the final database of $::env(PINOUT_RUN)."
}
set header {Signal Direction {Pad cell} {Bond x (um)} {Bond y (um)}}
foreach side {west north east south} {
  set title "[string totitle $side] edge"
  puts $channel ""
  puts $channel $title
  puts $channel [string repeat - [string length $title]]
  puts $channel ""
  set entries {}
  foreach row [lsort -real -index 0 $rows($side)] {
    lappend entries [lrange $row 1 end]
  }
  table $channel $header $entries
  puts "$side edge: [llength $entries] pads"
}
close $channel
puts "wrote $output with $pads pads"
