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
# 60.8 fF at sign-off, against 64), and SRAM outputs over 85% of their limit
# on it are added (see below). Each SRAM output buffer is placed on the
# free sites nearest its pin, outside the macro's keep-out, before
# legalization (run 12b: one placed at the pin, inside the macro, was
# legalized 300 um away and left the pin at 71.6 fF).
# The stage also shares tie cells: see below.
# The pins are listed in func and in shift. A scan link is held by case
# analysis in func, so a hold buffer that drives a long scan link is read in
# shift alone (run 20: hold31194, 332.1 fF at slow in shift against 300).
# The stage runs three times: ECO_EXTRACT set writes the parasitics of
# ECO_INPUT; ECO_LIST_SHIFT set reads them in shift and writes the shift
# list; then the repair reads them in func, adds the shift list and writes
# ECO_OUTPUT. It runs after the second func ECO, and the shift ECO's hold
# repair follows it.
source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
set list_shift [info exists ::env(ECO_LIST_SHIFT)]
load_stage $::env(ECO_INPUT) 1 [expr {$list_shift ? "shift" : "func"}]
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# ECO_STEM names this pass's parasitics and reports (see flow/Makefile)
set prefix [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "13_eco_electrical"}]
set stem $flow_dir/$prefix

if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract $stem 0.15
  puts "wrote the parasitics of [file tail $::env(ECO_INPUT)]"
  exit
}
read_spef -corner slow ${stem}_margin.spef
read_spef -corner fast ${stem}_min.spef

# List the pins over their limits at the slow corner
proc report_violators {file} {
  report_check_types -max_slew -max_capacitance -violators -corner slow > $file
}
if {$list_shift} {
  report_violators $reports/${prefix}_shift.rpt
  puts "listed the pins over their limits in shift"
  exit
}

# Read a list of pins over their limits; a missing list stops the stage
proc violators {file} {
  if {![file exists $file]} {
    fail "no list of pins over their limits: $file"
  }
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
report_violators $reports/${prefix}_before.rpt
lassign [violators $reports/${prefix}_before.rpt] slew_pins cap_pins
puts "before: [llength $slew_pins] slew and [llength $cap_pins] capacitance pins over at slow with a 15% margin, pads left out"
lassign [violators $reports/${prefix}_shift.rpt] shift_slew shift_cap
set added_slew 0
set added_cap 0
foreach pin $shift_slew {
  if {$pin ni $slew_pins} {
    lappend slew_pins $pin
    incr added_slew
  }
}
foreach pin $shift_cap {
  if {$pin ni $cap_pins} {
    lappend cap_pins $pin
    incr added_cap
  }
}
puts "shift adds $added_slew slew and $added_cap capacitance pins"

# Add the SRAM outputs within 15% of their limit
# The metal fill, drawn after this stage, adds more to a net along an SRAM's
# edge than the margin covers: on the development build after run 17 an
# output that this stage read under the kit's 64 fF was 67.2 fF at sign-off,
# a fifth over its figure here without the margin. Each SRAM output whose
# load on this extraction is over 85% of the limit is buffered as a miss.
set sram_output_limit 0.064
set near_limit 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    if {$pin_name in $cap_pins} continue
    sta::redirect_string_begin
    report_net -corner slow -digits 4 [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
      fail "no total capacitance in the net report of $pin_name"
    }
    if {$load > 0.85 * $sram_output_limit} {
      lappend cap_pins $pin_name
      incr near_limit
    }
  }
}
puts "$near_limit SRAM outputs over 85% of $sram_output_limit pF added"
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

# Feed far registers from a buffer of their own
# The tree builder clusters sinks by straight distance, and a spare flip-flop
# in the 22 um channel between two band-buffer SRAMs can share a leaf with
# registers on an SRAM's far side, which the router reaches only round the
# SRAM's end (the development build after run 17: a leaf at y 1,071 um with a
# load at y 1,435 um read 0.372 ns, and a buffer at the loads' centre landed
# inside the SRAM and was legalized 500 um away). Each register pin over the
# limit whose leaf driver lies more than 150 um away, or across a macro, is
# taken off its leaf with the far pins of its tree within 60 um of it. The
# group gets an sg13g2_buf_8 halfway along the path from the nearest leaf
# driver of the same root (a clock gate or the pad) whose path crosses no
# macro, and that leaf feeds it. Antenna diodes left more than 150 um from
# every pin of their old net are disconnected, since they served its old
# route; the antenna repair after routing adds what the new routes need.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Both L-shaped paths between two points cross a macro
proc blocked {a_x a_y b_x b_y} {
  set clear_paths 0
  foreach corner [list [list $a_x $b_y] [list $b_x $a_y]] {
    lassign $corner corner_x corner_y
    set clear 1
    foreach segment [list [list $a_x $a_y $corner_x $corner_y] [list $corner_x $corner_y $b_x $b_y]] {
      lassign $segment x0 y0 x1 y1
      foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return [list 0 $corner_x $corner_y]
    }
  }
  return [list 1 0 0]
}
# A path of corner points: its length, whether it crosses a macro, and the
# point halfway along it
proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [manhattan {*}$from {*}$to]}]
  }
  return $length
}
proc path_crosses {points} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach box $::macro_boxes {
      lassign $box left bottom right top
      if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
        return 1
      }
    }
  }
  return 0
}
proc path_middle {points} {
  set left [expr {[path_length $points] / 2.0}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [manhattan {*}$from {*}$to]
    if {$left <= $leg} {
      set fraction [expr {$leg > 0 ? $left / $leg : 0.0}]
      return [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction)}] \
        [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction)}]]
    }
    set left [expr {$left - $leg}]
  }
  return [lindex $points end]
}

# The shortest path between two points that crosses no macro: an L either
# way, or one that runs past a side of a macro 10 um off it; the straight L
# where there is none
proc clear_route {a_x a_y b_x b_y} {
  set candidates [list [list [list $a_x $a_y] [list $a_x $b_y] [list $b_x $b_y]] \
    [list [list $a_x $a_y] [list $b_x $a_y] [list $b_x $b_y]]]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    foreach x [list [expr {$left - 10000}] [expr {$right + 10000}]] {
      lappend candidates [list [list $a_x $a_y] [list $x $a_y] [list $x $b_y] [list $b_x $b_y]]
    }
    foreach y [list [expr {$bottom - 10000}] [expr {$top + 10000}]] {
      lappend candidates [list [list $a_x $a_y] [list $a_x $y] [list $b_x $y] [list $b_x $b_y]]
    }
  }
  set best [lindex $candidates 0]
  set best_length 1e18
  foreach path $candidates {
    if {[path_crosses $path]} continue
    set length [path_length $path]
    if {$length < $best_length} {
      set best $path
      set best_length $length
    }
  }
  return $best
}
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}
proc is_register {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]}]
}
proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}]
}
proc manhattan {a_x a_y b_x b_y} {
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# List the register leaves and their far pins
set leaves [dict create]
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_register $iterm]} {
      incr registers
    }
    if {![is_diode $iterm]} {
      incr loads
    }
  }
  if {$registers == 0} continue
  set root [clock_root $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  dict set leaves [$net getName] [list $root $driver_x $driver_y $loads]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_register $iterm]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= 0.15} continue
    lassign [$iterm getAvgXY] found x y
    if {[manhattan $x $y $driver_x $driver_y] <= 150000 && ![lindex [blocked $x $y $driver_x $driver_y] 0]} continue
    lappend far_pins [list $iterm $root $x $y [$net getName]]
  }
}
puts "[llength $far_pins] register clock pins over the limit far from their leaf drivers"

# Group them and feed each group
set rewired [dict create]
set feed_buffers 0
set disconnected 0
while {[llength $far_pins] > 0} {
  lassign [lindex $far_pins 0] first_iterm root first_x first_y
  set group {}
  set rest {}
  foreach entry $far_pins {
    lassign $entry iterm entry_root x y
    if {$entry_root eq $root && [manhattan $x $y $first_x $first_y] <= 60000} {
      lappend group $entry
    } else {
      lappend rest $entry
    }
  }
  set far_pins $rest
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set best ""
  set best_distance 1e18
  dict for {name entry} $leaves {
    lassign $entry leaf_root leaf_x leaf_y loads
    if {$leaf_root ne $root || $loads >= 8} continue
    lassign [blocked $leaf_x $leaf_y $x $y] crossed corner_x corner_y
    if {$crossed} continue
    set distance [manhattan $leaf_x $leaf_y $x $y]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
      set best_corner [list $corner_x $corner_y]
    }
  }
  set names {}
  foreach entry $group {
    lappend names [[[lindex $entry 0] getInst] getName]
  }
  if {$best eq ""} {
    puts "no leaf of $root reaches [join $names {, }] without crossing a macro; they stay"
    continue
  }

  # The point halfway along the path
  lassign [dict get $leaves $best] leaf_root leaf_x leaf_y loads
  set half [expr {$best_distance / 2.0}]
  lassign [path_middle [list [list $leaf_x $leaf_y] $best_corner [list $x $y]]] middle_x middle_y

  # Take the pins off their leaves onto the new buffer
  # The pins can sit on different leaves, so the buffer is made by hand.
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] eco_clock_feed_$feed_buffers]
  set feed_net [odb::dbNet_create $block eco_clock_feed_net_$feed_buffers]
  $feed_net setSigType CLOCK
  dict set rewired [$feed_net getName] 1
  [$buffer findITerm X] connect $feed_net
  [$buffer findITerm A] connect [$block findNet $best]
  foreach entry $group {
    set iterm [lindex $entry 0]
    dict set rewired [lindex $entry 4] 1
    $iterm disconnect
    $iterm connect $feed_net
  }
  $buffer setLocation $middle_x $middle_y
  $buffer setPlacementStatus PLACED
  dict set rewired $best 1
  dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {$loads + 1}]]
  puts [format "fed %s from %s with %s, %.0f um along a path of %.0f um" [join $names {, }] $best [$buffer getName] \
    [expr {$half / 1000.0}] [expr {$best_distance / 1000.0}]]
  place_near $buffer $middle_x $middle_y
  incr feed_buffers
}
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![is_diode $iterm]} {
      lappend points [$iterm getAvgXY]
    }
  }
  foreach iterm [$net getITerms] {
    if {![is_diode $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    set nearest 1e18
    foreach point $points {
      set nearest [expr {min($nearest, [manhattan $x $y [lindex $point 1] [lindex $point 2]])}]
    }
    if {$nearest > 150000} {
      $iterm disconnect
      puts "disconnected [[$iterm getInst] getName] from $name"
      incr disconnected
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fed far registers through $feed_buffers buffers, disconnected $disconnected antenna diodes"

# Split the clock nets that read over 150 ps at slow
# The tree stage meets the clock slew limit on placement estimates, but on
# the routes a tree net whose wire runs round an SRAM can read over it: run
# 15 had an upper net of the east region's gated tree and a stage of the ring
# clock's trunk at 0.151 to 0.161 ns, and run 19 two upper nets of the east
# ungated tree at 0.162 and 0.170 ns. The loads of each such net, antenna
# diodes left out, are taken in clusters of loads within 150 um of the one
# farthest from the driver, and every cluster gets an sg13g2_buf_16 of its
# own, so that each load gains the same one buffer. A cluster more than
# 150 um from the driver has its buffer halfway along the shortest path to it
# that runs clear of the macros, as the router's wire does, so that the long
# wire is cut in two; a nearer one has it at its centre. Run 19's stage put one
# buffer at the centre of all the loads, which left the two far ones of a net
# at 0.155 ns, and left a net whose loads' centre lay beside its driver as it
# was, with one load 420 um away at 0.167 ns. Nets driven by a pad are left
# to the tree stage, and so are the nets rewired above, whose extracted wires
# no longer hold.
set clock_buffers 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $rewired [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[is_diode $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [manhattan $x $y $driver_x $driver_y] $x $y $pin]
  }
  if {$worst <= 0.15 || [llength $loads] == 0} continue
  set loads [lsort -real -decreasing -index 0 $loads]
  set clusters 0
  while {[llength $loads] > 0} {
    lassign [lindex $loads 0] distance seed_x seed_y
    set pins {}
    set rest {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $loads {
      lassign $item distance x y pin
      if {[manhattan $x $y $seed_x $seed_y] <= 150000} {
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      } else {
        lappend rest $item
      }
    }
    set loads $rest
    set x [expr {round($sum_x / [llength $pins])}]
    set y [expr {round($sum_y / [llength $pins])}]
    if {[manhattan $x $y $driver_x $driver_y] > 150000 || [llength $pins] == 1} {
      lassign [path_middle [clear_route $driver_x $driver_y $x $y]] x y
    }
    set buffer_name eco_clock_buf_$clock_buffers
    if {[llength $pins] > 1} {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
    } else {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name
    }
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstOutput] getInst]
    place_near $buffer $x $y
    incr clock_buffers
    incr clusters
  }
  puts [format "split clock net %s, worst %.3f ns, into %d clusters with a buffer each" [$net getName] $worst $clusters]
  incr split_nets
}
puts "split $split_nets clock nets with $clock_buffers buffers"


# Legalize, route and put the decap back
eco_end $reports $prefix
eco_route $reports $prefix
write_db $::env(ECO_OUTPUT)
puts "wrote $::env(ECO_OUTPUT)"
