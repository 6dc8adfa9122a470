# Clock tree picture dump

set odb $::env(CHECK_ODB)
set out $::env(PICTURE_DUMP)
if {![file isfile $odb]} {
  puts "FAIL clock_picture: no database at $odb"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL clock_picture: cannot read $odb ($message)"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Write one line per object, in um
# Boxes and lines carry two corners (core, macro, trunk_line, branch_line and
# port_line), the other kinds one point (pad, trunk, tap, gate, root,
# port_gate, macro_pin and leaf).
set f [open $out w]
set counts [dict create]
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
proc put {kind name args} {
  puts $::f "$kind $name [join $args]"
  dict incr ::counts $kind
}

# Take the core and the macros
set core [$block getCoreArea]
put core - [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  put macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Find the clock pad
set pad ""
set port [$block findBTerm clk]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      set pad [$iterm getInst]
    }
  }
}
if {$pad eq ""} {
  puts "FAIL clock_picture: no clock pad on the clk port"
  exit 1
}
put pad [$pad getName] [centre $pad]

# Follow a load through single-load buffers to the cell behind them
# The delay chains ahead of the branch roots are drawn as one line from the
# tap to the root they delay.
proc through_chain {inst} {
  while {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
  }
  return $inst
}

# Draw lines from a driver to the loads of its output net
proc fan_out {kind inst pin chain} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {$chain} {
      set load [through_chain $load]
    }
    put $kind [$load getName] [centre $inst] [centre $load]
  }
}

# Find the macro pins that a net reaches through buffers and inverters
proc macro_pins_after {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins {*}[macro_pins_after [$output getNet]]
        }
      }
    }
  }
  return $pins
}

# Sort the clock cells by role
# Trunk cells, taps and ungated roots carry the names that the clock tree
# script gives them, and leaf buffers the tree builder's clkbuf_ prefix. A
# clock gate that reaches a macro pin is an SRAM port gate, any other a
# datapath gate.
fan_out trunk_line $pad p2c 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[regexp {^clk_(root|trunk|hub|spoke)} $name]} {
    put trunk $name [centre $inst]
    fan_out trunk_line $inst X 0
  } elseif {[string match clk_tap_* $name]} {
    put tap $name [centre $inst]
    fan_out branch_line $inst X 1
  } elseif {[string match clkbuf_* $name]} {
    put leaf $name [centre $inst]
  } elseif {[string match clk_ungated_* $name] || ([string match *clk_mux* $name] && [string match *mux* $cell])} {
    put root $name [centre $inst]
  } elseif {[string match *lgcp* $cell]} {
    set pins [macro_pins_after [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} {
      put gate $name [centre $inst]
      continue
    }
    put port_gate $name [centre $inst]
    foreach iterm $pins {
      set box [$iterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      put macro_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y
      put port_line [[$iterm getInst] getName] [centre $inst] $x $y
    }
  }
}
close $f
dict for {kind count} $counts {
  puts "clock_picture: $count $kind objects"
}
puts "clock_picture: wrote $out"
