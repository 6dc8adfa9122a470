# Electrical ECO on the routed design: slew and capacitance from extraction

# The timing ECO's repair_design finds the slew and capacitance misses on the
# extracted parasitics, but times each net that it rebuilds on wire-load
# models (EST-0027), so it counted nets as repaired that sign-off still read
# over their limits (run 10: 6 slew and 17 capacitance pins at slow). This
# stage repairs each pin that the extraction reads over its limit, by hand:
#   - a capacitance miss at an SRAM output gets a buffer beside the pin, so
#     that the macro drives only the short stub to it;
#   - a capacitance miss at a cell's output takes the next stronger cell of
#     the same function, or a buffer beside it where there is none;
#   - a slew miss at an input takes a stronger driver for its net, and a
#     stronger driver for that driver's own slowest input where that input's
#     slew is over 1 ns.
# Board-facing pad pins are left out, as sign-off leaves them out.
# The pins are listed on an extraction whose capacitance is 15% over the slow
# corner's, since this stage's own routes and the decap put back move the
# figures (run 12b: SRAM outputs that the stage had read at 56.8 fF were
# 60.8 fF at sign-off, against 64). Each SRAM output buffer is placed on the
# free sites nearest its pin, outside the macro's keep-out, before
# legalization (run 12b: one placed at the pin, inside the macro, was
# legalized 300 um away and left the pin at 71.6 fF).
# The stage also shares tie cells: see below.
# Like eco.tcl, it runs twice: ECO_EXTRACT set writes the parasitics of
# ECO_INPUT, then the repair reads them and writes ECO_OUTPUT. It runs after
# the shift ECO, and the final hold checks in every mode follow it.
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
load_stage $::env(ECO_INPUT) 1 func
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set stem $flow_dir/13_eco_electrical

if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract $stem 0.15
  puts "wrote the parasitics of [file tail $::env(ECO_INPUT)]"
  exit
}
read_spef -corner slow ${stem}_margin.spef
read_spef -corner fast ${stem}_min.spef

# List the pins over their limits at the slow corner
proc violators {file} {
  report_check_types -max_slew -max_capacitance -violators -corner slow > $file
  set section ""
  set slew {}
  set cap {}
  set f [open $file]
  foreach line [split [read $f] "\n"] {
    if {[string match "max slew*" $line]} {
      set section slew
    } elseif {[string match "max capacitance*" $line]} {
      set section cap
    } elseif {[string match "max fanout*" $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {[string match u_pad_* $pin]} continue
      lappend $section $pin
    }
  }
  close $f
  return [list $slew $cap]
}
lassign [violators $reports/13_eco_electrical_before.rpt] slew_pins cap_pins
puts "before: [llength $slew_pins] slew and [llength $cap_pins] capacitance pins over at slow with a 15% margin, pads left out"
if {[llength $slew_pins] + [llength $cap_pins] == 0} {
  puts "nothing to repair"
}

# The next stronger cell of the same function, or "" where there is none
proc stronger {master_name} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master_name -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet ${family}*] {
    set name [get_name $cell]
    if {![regexp "^${family}(\[0-9\]+)\$" $name -> other]} continue
    # The cells that load.tcl keeps repair off
    if {$name in {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}} continue
    if {$other > $size && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

eco_begin

# Row sites taken by cells, macros and hard keep-outs, with the decap out
# ::taken maps a row's bottom to a list of {left right} spans in database
# units; ::row_spans maps it to the row's own spans and orientation.
proc map_sites {} {
  set block [ord::get_db_block]
  set ::taken [dict create]
  set ::row_spans [dict create]
  set ::row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::row_height [$box dy]
    set ::site_width [[$row getSite] getWidth]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || ![[$inst getMaster] isCore] && ![[$inst getMaster] isBlock]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  # The rows stand one row height apart from the lowest. A box takes every
  # row that it overlaps, from the one that holds its bottom edge: a keep-out
  # that starts inside a row blocks that row's sites too (run 13 put 16
  # buffers in the row below g_band[1]'s keep-out, and the legalizer moved
  # them by up to 60.6 um).
  set bottom [tcl::mathfunc::min {*}[dict keys $::row_spans]]
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $bottom) / $::row_height)}]
    for {set y [expr {$bottom + $first * $::row_height}]} {$y < [$box yMax]} {incr y $::row_height} {
      if {[dict exists $::row_spans $y]} {
        dict lappend ::taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# The free place for a cell of the given width nearest (x, y), within 150 um;
# returns {x y orient} in database units, or {} where there is none
proc free_place {x y width} {
  set best {}
  set best_distance 1e18
  set reach 150000
  foreach row_y [dict keys $::row_spans] {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
    foreach row_span [dict get $::row_spans $row_y] {
      lassign $row_span row_left row_right orient
      # Free gaps of the row within reach of x
      set left [expr {max($row_left, $x - $reach)}]
      set right [expr {min($row_right, $x + $reach)}]
      set cuts {}
      foreach span $spans {
        lassign $span a b
        if {$b > $left && $a < $right} {
          lappend cuts [list $a $b]
        }
      }
      set cursor $left
      foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $right $right]]] {
        lassign $cut a b
        set gap_left [expr {$row_left + (($cursor - $row_left + $::site_width - 1) / $::site_width) * $::site_width}]
        set gap_right [expr {min($a, $right)}]
        if {$gap_right - $gap_left >= $width} {
          # The site in the gap whose centre is nearest x
          set want [expr {$x - $width / 2}]
          set want [expr {max($gap_left, min($gap_right - $width, $want))}]
          set place [expr {$row_left + (($want - $row_left) / $::site_width) * $::site_width}]
          if {$place < $gap_left} {
            set place [expr {$place + $::site_width}]
          }
          if {$place + $width <= $gap_right} {
            set distance [expr {abs($place + $width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $place $row_y $orient]
            }
          }
        }
        set cursor [expr {max($cursor, $b)}]
      }
    }
  }
  return $best
}

# Place an instance on the free place nearest (x, y) and take its sites
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set place [free_place $x $y $width]
  if {$place eq {}} {
    puts "no free place within 150 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]; the legalizer places it"
    return
  }
  lassign $place px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  dict lappend ::taken $py [list $px [expr {$px + $width}]]
  puts [format "placed %s at (%.2f, %.2f), %.1f um from (%.2f, %.2f)" [$inst getName] [expr {$px / 1000.0}] \
    [expr {$py / 1000.0}] [expr {(abs($px + $width / 2 - $x) + abs($py - $y)) / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

global_route -start_incremental
# Share tie cells
# The floorplan gives each tied pin a tie cell of its own (repair_tie_fanout),
# 5,650 of them in run 12b, whose routed utilization came out at 53.06%
# against the specification's 52% within one point. Ties whose only load lies
# in one 20 um square of the core are merged, up to 8 loads to a tie (the
# kit's fanout limit), into the tie nearest the group's centre. The ties go
# first, so that the buffers below can take their sites; a decap cell of the
# same width takes each removed tie's place that is still free after
# legalization, with the decap that eco_begin took out. The spare groups'
# ties and the revision ties stay as they are. A constant net has no timing;
# each merged net is routed again below, as its wires are cleared.
set block [ord::get_db_block]
set db [ord::get_db]
set decap_master [$db findMaster sg13g2_decap_4]
set grid 20000
set buckets [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_tiehi sg13g2_tielo}} continue
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
  if {[[$inst getMaster] getWidth] != [$decap_master getWidth]} continue
  set net [[$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  lassign [$inst getLocation] x y
  dict lappend buckets "$master_name,[expr {$x / $grid}],[expr {$y / $grid}]" [list $x $y $inst $net [lindex $loads 0]]
}
set removed 0
set merged_nets 0
foreach key [dict keys $buckets] {
  set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $buckets $key]]]
  for {set first 0} {$first < [llength $members]} {incr first 8} {
    set group [lrange $members $first [expr {$first + 7}]]
    if {[llength $group] < 2} continue
    set cx 0.0
    set cy 0.0
    foreach member $group {
      set cx [expr {$cx + [lindex $member 0] / double([llength $group])}]
      set cy [expr {$cy + [lindex $member 1] / double([llength $group])}]
    }
    set keeper [lindex [lsort -real -index 0 [lmap member $group {
      list [expr {abs([lindex $member 0] - $cx) + abs([lindex $member 1] - $cy)}] $member}]] 0 1]
    set keep_net [lindex $keeper 3]
    if {[$keep_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$keep_net getWire]
    }
    foreach member $group {
      if {$member eq $keeper} continue
      lassign $member x y inst net load
      set orient [$inst getOrient]
      $load disconnect
      $load connect $keep_net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend ::eco_decaps [list eco_tie_decap_$removed [$decap_master getName] $x $y $orient]
      incr removed
    }
    incr merged_nets
  }
}
puts "shared tie cells: removed $removed ties into $merged_nets nets, their places left for decap"

map_sites
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set upsized 0
set buffered 0
set done [dict create]

proc upsize_or_buffer {driver_pin} {
  global upsized buffered done dbu
  set inst [get_cells -of_objects [get_pins $driver_pin]]
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  # A cell is changed once; a macro's pins each get their own buffer
  set key [expr {[$master isBlock] ? $driver_pin : $name}]
  if {[dict exists $done $key]} return
  dict set done $key 1
  # Leave the clock tree and the tie cells as they are
  if {[regexp {^sg13g2_tie} [$master getName]] || [[sta::sta_to_db_net [get_nets -of_objects [get_pins $driver_pin]]] getSigType] eq "CLOCK"} {
    puts "left $driver_pin as it is: a clock net or a tie cell"
    return
  }
  set net [get_nets -of_objects [get_pins $driver_pin]]
  if {![$master isBlock]} {
    set next [stronger [$master getName]]
    if {$next ne ""} {
      replace_cell $inst $next
      # The wider cell takes the sites beside it too
      set box [$db_inst getBBox]
      dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
      puts "upsized $name from [$master getName] to $next"
      incr upsized
      return
    }
  }
  # A buffer beside the driving pin takes over every load of the net
  set iterm [sta::sta_to_db_pin [get_pins $driver_pin]]
  lassign [$iterm getAvgXY] found x y
  set buffer_name eco_elec_buf_$buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
  puts "buffered $driver_pin at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) with $buffer_name"
  # insert_buffer appends a number to the name: find the buffer on the pin's net
  foreach load [[$iterm getNet] getITerms] {
    if {[string match ${buffer_name}* [[$load getInst] getName]]} {
      place_near [$load getInst] $x $y
    }
  }
  incr buffered
}

foreach pin $cap_pins {
  upsize_or_buffer $pin
}
foreach pin $slew_pins {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set driver_inst [get_cells -of_objects $driver]
    upsize_or_buffer [get_full_name $driver]
    # The driver's own slowest input, where it is over 1 ns
    foreach input [get_pins -of_objects $driver_inst -filter "direction == input"] {
      set input_slew [get_property $input slew_max]
      if {$input_slew > 1.0} {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net eq ""} continue
        foreach upstream [get_pins -of_objects $input_net -filter "direction == output"] {
          upsize_or_buffer [get_full_name $upstream]
        }
      }
    }
  }
}
puts "upsized $upsized cells, inserted $buffered buffers"

# Split the clock nets that read over 150 ps at slow
# The tree stage meets the clock slew limit on placement estimates, but on
# run 15's routes an upper net of the east region's gated tree, routed round
# an SRAM, and a stage of the ring clock's trunk read 0.151 to 0.161 ns at
# slow. Each clock net with a load over the limit on this stage's extraction
# gets an sg13g2_buf_16 that takes every load. On a trunk stage, with one
# load, it stands halfway along, so that each wire is half as long; on a tree
# net it stands at the centre of the loads, so that the driver sees one light
# load at the end of its long wire (the east tree's net runs round an SRAM,
# whose middle is no place for a buffer). Nets driven by a pad are left to
# the tree stage.
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend loads $pin
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$worst <= 0.15 || [llength $loads] == 0} continue
  set x [expr {round($sum_x / [llength $loads])}]
  set y [expr {round($sum_y / [llength $loads])}]
  if {[llength $loads] == 1} {
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {round(($driver_x + $x) / 2)}]
    set y [expr {round(($driver_y + $y) / 2)}]
  }
  set buffer_name eco_clock_buf_$clock_buffers
  if {[llength $loads] > 1} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
  } else {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
  }
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  $new_net setSigType CLOCK
  set buffer [[$new_net getFirstOutput] getInst]
  puts [format "split clock net %s, %d loads, worst %.3f ns, with %s" [$net getName] [llength $loads] $worst [$buffer getName]]
  place_near $buffer $x $y
  incr clock_buffers
}
puts "split $clock_buffers clock nets"


# Legalize, route and put the decap back
eco_end $reports 13_eco_electrical
eco_route $reports 13_eco_electrical
write_db $::env(ECO_OUTPUT)
puts "wrote $::env(ECO_OUTPUT)"
