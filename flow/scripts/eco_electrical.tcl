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
  eco_extract $stem
  puts "wrote the parasitics of [file tail $::env(ECO_INPUT)]"
  exit
}
read_spef -corner slow ${stem}_max.spef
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
puts "before: [llength $slew_pins] slew and [llength $cap_pins] capacitance pins over at slow, pads left out"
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

global_route -start_incremental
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

# Legalize, route and put the decap back
eco_end $reports 13_eco_electrical
eco_route $reports 13_eco_electrical
write_db $::env(ECO_OUTPUT)
puts "wrote $::env(ECO_OUTPUT)"
