# Spare-cell picture dump

set odb $::env(CHECK_ODB)
set out $::env(PICTURE_DUMP)
set revision_path u_core.u_regfile.u_revision
if {![file isfile $odb]} {
  puts "FAIL spares_picture: no database at $odb"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL spares_picture: cannot read $odb ($message)"
  exit 1
}
set block [ord::get_db_block]
puts "spares_picture: read $odb"

source [file join [file dirname [info script]] picture_boxes.tcl]

# Sort the cells
set lines {}
set regfile ""
set macro_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [microns [$inst getBBox]]
  if {[$master isBlock]} {
    lappend lines "macro $name $box"
    incr macro_count
  } elseif {[regexp {^spare_(\d+)_} $name -> group]} {
    set outline($group) [extend [expr {[info exists outline($group)] ? $outline($group) : ""}] $box]
    if {[string match sg13g2_sdf* [$master getName]]} {
      lappend lines "flop $group $box"
      lappend flops($group) $name
    }
  } elseif {[string match u_core.u_regfile.* $name] && ![string match $revision_path.* $name]} {
    set regfile [extend $regfile $box]
  }
}

# Find the kept and spare tie cell of each revision bit
set missing {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach kind {tie spare} {
    set inst [$block findInst $revision_path.bit${bit}_$kind]
    if {$inst eq "NULL"} {
      lappend missing bit${bit}_$kind
      continue
    }
    set label [expr {$kind eq "tie" ? "kept" : "spare"}]
    lappend lines "$label bit${bit}_[string range [[$inst getMaster] getName] 10 end] [microns [$inst getBBox]]"
  }
}

# Stop on a database without the groups or the revision cells
set groups [lsort -integer [array names outline]]
set failures {}
if {[llength $groups] == 0} {
  lappend failures "no spare groups"
}
if {[llength $missing] == 16} {
  lappend failures "no revision cells under $revision_path"
} elseif {[llength $missing] > 0} {
  lappend failures "no [join $missing {, }]"
}
if {$regfile eq ""} {
  lappend failures "no register file cells"
}
if {$macro_count == 0} {
  lappend failures "no macros"
}
set short {}
foreach group $groups {
  if {![info exists flops($group)] || [llength $flops($group)] != 2} {
    lappend short $group
  }
}
if {[llength $short] > 0} {
  lappend failures "groups without two flip-flops ([join [lrange $short 0 3] {, }])"
}
if {[llength $failures] > 0} {
  puts "FAIL spares_picture: [join $failures {; }] in $odb"
  exit 1
}

# Write one line per object, kind, name and box in um
set f [open $out w]
puts $f "die - [microns [$block getDieArea]]"
puts $f "core - [microns [$block getCoreArea]]"
puts $f "regfile u_core.u_regfile [format {%.2f %.2f %.2f %.2f} {*}$regfile]"
foreach group $groups {
  puts $f "group $group [format {%.2f %.2f %.2f %.2f} {*}$outline($group)]"
}
foreach line $lines {
  puts $f $line
}
close $f
puts "spares_picture: $macro_count macros, [llength $groups] groups, [expr {16 - [llength $missing]}] revision cells"
puts "spares_picture: wrote $out"
