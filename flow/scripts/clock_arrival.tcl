# Clock arrival queries

# Read the clock arrival of the register or macro that captures a pin
# The capture path gives it, because a clock pin's own arrival also carries the
# edges of the generated clocks.
proc clock_arrival {pin} {
  foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow] {
    set edge [[$path_end target_clk_edge] time]
    return [sta::time_sta_ui [expr {[$path_end target_clk_delay] - $edge}]]
  }
  return ""
}

# Test whether a master only passes its input on
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]
}

# Follow a net forward through repeaters to the registers it reaches
proc registers_after {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_after [$output getNet]]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && ![$master isBlock]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Follow a net back through repeaters to the register that drives it
proc register_before {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [register_before [$input getNet]]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && ![$master isBlock]} {
      return [$inst getName]
    }
  }
  return ""
}

# Read the clock arrivals of the first registers after one port of a macro
proc read_register_arrivals {inst port} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} {
      foreach name [registers_after [$iterm getNet]] {
        set arrival [clock_arrival $name/D]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  return $arrivals
}

# Find the registers behind the pads of some ports
proc port_registers {ports} {
  set block [ord::get_db_block]
  set registers {}
  foreach port $ports {
    foreach bterm [$block getBTerms] {
      if {![string match $port [$bterm getName]]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
        set inward [$pad findITerm p2c]
        set outward [$pad findITerm c2p]
        if {$inward ne "NULL"} {
          lappend registers {*}[registers_after [$inward getNet]]
        }
        if {$outward ne "NULL"} {
          lappend registers [register_before [$outward getNet]]
        }
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -not $registers ""]]
}

# Report how far the registers on port paths lie from the mean of their clock
# Every register clock pin of the clock counts towards the mean.
proc report_port_registers {clock ports limit} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} continue
    set data [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
    if {[llength $data] == 0} continue
    set arrival [clock_arrival [get_full_name $data]]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    puts "  $clock: no registers"
    return 0
  }
  set mean [expr {$total / $count}]
  set registers [port_registers $ports]
  set worst 0.0
  foreach name $registers {
    set arrival [clock_arrival $name/D]
    if {$arrival eq ""} continue
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "  %-8s %5d registers, mean arrival %.3f ns, %d port registers, worst offset %+.3f ns (limit %.2f)" \
    $clock $count $mean [llength $registers] $worst $limit]
  return [expr {abs($worst) > $limit}]
}
