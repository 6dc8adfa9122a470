# Metal change picture dump

set odb $::env(CHECK_ODB)
set out $::env(PICTURE_DUMP)
set revision_path u_core.u_regfile.u_revision
if {![file isfile $odb]} {
  puts "FAIL eco_picture: no database at $odb"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL eco_picture: cannot read $odb ($message)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL eco_picture: $odb holds no block"
  exit 1
}
puts "eco_picture: read $odb"

source [file join [file dirname [info script]] picture_boxes.tcl]

# Sort the cells
# The output net of a spare tie cell is its group's tie net.
set lines {}
set regfile ""
set macro_count 0
set spares {}
set revision_spares {}
set tie_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [microns [$inst getBBox] 3]
  if {[$master isBlock]} {
    lappend lines "macro $name $box"
    incr macro_count
  } elseif {[regexp {^spare_(\d+)_} $name -> group]} {
    set outline($group) [extend [expr {[info exists outline($group)] ? $outline($group) : ""}] $box]
    lappend spares [list $inst $group]
    if {[string match sg13g2_tie* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tie_nets [$iterm getNet]
        }
      }
    }
  } elseif {[string match $revision_path.bit*_spare $name]} {
    lappend revision_spares $inst
  } elseif {[string match u_core.u_regfile.* $name] && ![string match $revision_path.* $name]} {
    set regfile [extend $regfile $box]
  }
}
set groups [lsort -integer [array names outline]]
puts "eco_picture: $macro_count macros, [llength $groups] spare groups, [llength $spares] spare cells,\
  [llength $revision_spares] revision spare ties"

# List the signal pins that a spare uses
# A spare flip-flop keeps its clock and scan pins from the base, and the
# base's own clock feed nets are named eco_ too, so those pins never mark
# a cell as used.
proc signal_iterms {inst} {
  set iterms {}
  set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {$flop && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SCD SCE})} continue
    lappend iterms $iterm
  }
  return $iterms
}

# Find the used spares
set used {}
foreach entry $spares {
  lassign $entry inst group
  set master [[$inst getMaster] getName]
  set role gate
  if {[string match sg13g2_sdf* $master]} {
    set role flop
  } elseif {[string match sg13g2_antenna* $master]} {
    set role diode
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$role eq "diode" || [string match eco_* [$net getName]]} {
      lappend used [list $inst $role $group]
      break
    }
  }
}
foreach inst $revision_spares {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [list $inst tie revision]
      break
    }
  }
}

# Sort the nets of the used spares into new and joined
# Tie nets are left out, and so are a spare flip-flop's clock and scan nets.
set new_nets {}
set joined_nets {}
set cell_nets [dict create]
foreach entry $used {
  set inst [lindex $entry 0]
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $tie_nets} continue
    dict lappend cell_nets [$inst getName] $net
    if {[string match eco_* [$net getName]]} {
      lappend new_nets $net
    } else {
      lappend joined_nets $net
    }
  }
}
set new_nets [lsort -unique $new_nets]
set joined_nets [lsort -unique $joined_nets]
set other_eco {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] && $net ni $new_nets} {
    lappend other_eco [$net getName]
  }
}
set counts [dict create flop 0 gate 0 diode 0 tie 0]
foreach entry $used {
  dict incr counts [lindex $entry 1]
}
puts "eco_picture: used [dict get $counts flop] spare flip-flops, [dict get $counts gate] gates,\
  [dict get $counts diode] diodes, [dict get $counts tie] revision ties"
puts "eco_picture: [llength $new_nets] new eco_ nets, [llength $joined_nets] existing nets joined"
if {[llength $other_eco] > 0} {
  puts "eco_picture: [llength $other_eco] eco_ nets on no used spare left out ([join [lrange $other_eco 0 3] {, }])"
}

# Collect the wire segments of a net
# Vias are counted but not drawn.
proc wire_lines {kind net} {
  set lines {}
  set vias 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lines $vias]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
        continue
      }
      lappend lines "$kind [$net getName] [[$shape getTechLayer] getName] [microns $shape 3]"
    }
  }
  return [list $lines $vias]
}

# Take the wires of the new and joined nets
set wired [dict create]
set segments [dict create new 0 joined 0]
set via_count 0
foreach kind {new joined} nets [list $new_nets $joined_nets] {
  foreach net $nets {
    lassign [wire_lines $kind $net] net_lines vias
    lappend lines {*}$net_lines
    dict incr segments $kind [llength $net_lines]
    incr via_count $vias
    if {[llength $net_lines] + $vias > 0} {
      dict set wired $net 1
    }
  }
}
puts "eco_picture: [dict get $segments new] segments on new nets, [dict get $segments joined] on joined nets,\
  $via_count vias"

# Stop on a database without the change
set failures {}
if {[llength $new_nets] + [llength $other_eco] == 0} {
  lappend failures "no eco_ net"
} elseif {[llength $new_nets] == 0} {
  lappend failures "no eco_ net on a spare"
}
if {[llength $used] == 0} {
  lappend failures "no used spare"
}
set bare [dict create]
dict for {name nets} $cell_nets {
  foreach net $nets {
    if {![dict exists $wired $net]} {
      dict lappend bare [$net getName] $name
    }
  }
}
if {[dict size $bare] > 0} {
  set examples {}
  foreach net_name [lrange [dict keys $bare] 0 2] {
    lappend examples "$net_name ([join [lsort -unique [dict get $bare $net_name]] {, }])"
  }
  if {[dict size $bare] > 3} {
    lappend examples "[expr {[dict size $bare] - 3}] more"
  }
  lappend failures "used spares on nets without wire: [join $examples {, }]"
}
if {$regfile eq ""} {
  lappend failures "no register file cells"
}
if {[llength $failures] > 0} {
  puts "FAIL eco_picture: [join $failures {; }] in $odb"
  exit 1
}

# Write one line per object, kind, name and box in um
# Cells carry their master and group ahead of the box, wires their layer.
# The last line gives the count of the lines above it.
set f [open $out w]
set written 0
proc put {line} {
  puts $::f $line
  incr ::written
}
put "die - [microns [$block getDieArea] 3]"
put "core - [microns [$block getCoreArea] 3]"
put "regfile u_core.u_regfile [format {%.3f %.3f %.3f %.3f} {*}$regfile]"
foreach group $groups {
  put "group $group [format {%.3f %.3f %.3f %.3f} {*}$outline($group)]"
}
foreach entry $used {
  lassign $entry inst role group
  put "$role [$inst getName] [[$inst getMaster] getName] $group [microns [$inst getBBox] 3]"
}
foreach line $lines {
  put $line
}
puts $f "end - $written"
close $f
puts "eco_picture: wrote $written objects to $out"
