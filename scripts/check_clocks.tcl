# Clock tree check at one corner and mode

# Stop on an input that cannot be read
proc stop {message} {
  puts "FAIL clocks: $message"
  exit 1
}

# Read the settings
set script_dir [file dirname [info script]]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $odb].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  stop "set CORNER to slow or fast"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  stop "set MODE to func or shift, not '$mode'"
}
if {![file exists $odb]} {
  stop "no database at $odb"
}
if {$spef ne "placement" && ![file exists $spef]} {
  stop "no parasitics at $spef (CHECK_SPEF=placement estimates them from the placement)"
}

# Take the clock slew limit
# CLOCK_SLEW_LIMIT can only lower it, so a small value shows the check failing.
set slew_limit 0.150
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
  if {![string is double -strict $slew_limit] || $slew_limit <= 0 || $slew_limit > 0.150} {
    stop "CLOCK_SLEW_LIMIT must be above 0 and at most 0.150 ns, not '$slew_limit'"
  }
}
set scale [expr {[info exists ::env(CLOCK_LIMIT_SCALE)] ? $::env(CLOCK_LIMIT_SCALE) : 1.0}]
if {![string is double -strict $scale] || $scale <= 0} {
  stop "CLOCK_LIMIT_SCALE must be a positive number, not '$scale'"
}

# Load this corner alone
source [file join $script_dir .. flow scripts corner.tcl]
source [file join $script_dir .. flow scripts clock_regions.tcl]
source [file join $script_dir .. flow scripts clock_arrival.tcl]
read_corner $corner

# Read the layout with propagated clocks
puts "checking $odb at the $corner corner in $mode mode"
read_db $odb
set ::clock_tree_built 1
read_sdc [file join $script_dir .. constraints brc_$mode.sdc]
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
} else {
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef ($message)"
  }
  puts "parasitics read from $spef"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# Collect the clock network from the timer
# The timer gives each pin its clocks under this mode's case analysis and
# disabled arcs, which the database's CLOCK net type cannot.
set network [dict create]
set sinks {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]} continue
  dict set network $pin [lsort [lmap clock $clocks {get_name $clock}]]
  set port [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* $master]} {
    if {[string match *_CLK $port]} {
      lappend sinks $pin macro
    }
  } elseif {$port eq "CLK" && ![string match *lgcp* $master]} {
    lappend sinks $pin register
  }
}
puts "[dict size $network] pins on the clock network, [expr {[llength $sinks] / 2}] register and macro clock pins"

# Fail on a clock net that the parasitics leave out
# The report prints pin names without escapes, so both sides drop them.
if {$spef ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ {}} $name] 1
    }
  }
  set missing 0
  foreach pin [dict keys $network] {
    if {[get_property $pin direction] ne "output" || [get_nets -of_objects $pin] eq "NULL"} continue
    if {[dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    stop "$spef leaves $missing clock net drivers without parasitics"
  }
}

# Read each sink's late arrival by clock
# Pins on several clocks are left out, as their arrival mixes the clocks.
set members [dict create]
set several 0
foreach {pin kind} $sinks {
  set clocks [dict get $network $pin]
  if {[llength $clocks] != 1} {
    incr several
    continue
  }
  set name [get_full_name $pin]
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $name
  set arrival($name) [get_property $pin arrival_max_rise]
  dict lappend members $clocks,$kind $name
}
if {$several > 0} {
  puts "$several clock pins carry several clocks and are left out"
}
if {![dict exists $members clk,register]} {
  stop "no flip-flop clocked by clk alone was found"
}
set clk_registers [dict get $members clk,register]

# Mark the clk registers behind a datapath clock gate
# The network is followed forward from each gate's output to the clock pins.
set gates [get_cells -quiet -hierarchical *u_datapath_clock_gate.gate_cell*]
if {[llength $gates] == 0} {
  stop "no datapath clock gate found"
}
puts "datapath clock gates: [lsort [lmap gate $gates {get_full_name $gate}]]"
set queue {}
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
    if {[dict exists $network $pin]} {
      lappend queue $pin
    }
  }
}
set visited [dict create]
set gated [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set driver [lindex $queue $index]
  set net [get_nets -of_objects $driver]
  if {$net eq "NULL"} continue
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![dict exists $network $load] || [dict exists $visited $load]} continue
    dict set visited $load 1
    set name [get_full_name $load]
    if {[info exists arrival($name)]} {
      dict set gated $name 1
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {[dict exists $network $output]} {
        lappend queue $output
      }
    }
  }
}

# Place each clk register in its clock region
if {[catch {clock_region_bounds $block} bounds]} {
  stop "cannot find the clock regions: $bounds"
}
set groups [dict create]
set statistics [dict create]
foreach name $clk_registers {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  lassign [$inst getLocation] x y
  set region [clock_region $bounds [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set branch [expr {[dict exists $gated $name] ? "gated" : "ungated"}]
  foreach group [list all $branch $region "$region $branch"] {
    dict lappend groups $group $arrival($name)
  }
}

# Print the clk register arrivals by branch and region
# Every region must hold gated registers, since the datapath gate's registers
# fill the core. A region may have no ungated ones.
proc summary {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $least $mean $most [expr {$most - $least}]]
}
puts "clk register clock arrivals, late (ns)"
puts [format "  %-16s %6s %7s %7s %7s %7s" group count "min" mean "max" spread]
set rows {all gated ungated}
foreach region $clock_region_names {
  lappend rows $region "$region gated" "$region ungated"
}
foreach group $rows {
  if {![dict exists $groups $group]} {
    puts [format "  %-16s %6s" $group none]
    if {[lindex $group end] ne "ungated"} {
      lappend failures "no clk registers in the $group group"
    }
    continue
  }
  set row [summary [dict get $groups $group]]
  dict set statistics $group $row
  puts [format "  %-16s %6d %7.3f %7.3f %7.3f %7.3f" $group {*}$row]
}

# Compare each macro port with its read registers
# The interval is the macro's clock arrival less the mean of its read
# registers, so a negative interval is a macro clocked early.
puts "macro port clock arrivals, late (ns)"
puts [format "  %-40s %4s %7s %9s %7s %7s %7s %8s" macro port arrival registers mean "min" "max" interval]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
    set pin_name [$inst getName]/${port}_CLK
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[llength $clocks] != 1} {
      puts [format "  %-40s %4s no single clock" [$inst getName] $port]
      lappend failures "$pin_name carries [llength $clocks] clocks"
      continue
    }
    set macro_arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]]} {
        lappend registers {*}[registers_after [$iterm getNet]]
      }
    }
    set values {}
    foreach register [lsort -unique $registers] {
      set register_pin [get_pins -quiet $register/CLK]
      if {[llength $register_pin] == 0 || [llength [get_property $register_pin clocks]] != 1} continue
      lappend values [get_property $register_pin arrival_max_rise]
    }
    if {[llength $values] == 0} {
      puts [format "  %-40s %4s %7.3f no read registers" [$inst getName] $port $macro_arrival]
      continue
    }
    lassign [summary $values] count least mean most
    puts [format "  %-40s %4s %7.3f %9d %7.3f %7.3f %7.3f %+8.3f" [$inst getName] $port $macro_arrival \
      $count $mean $least $most [expr {$macro_arrival - $mean}]]
  }
}

# Find the registers and macros on port paths
# The clock ports, the asynchronous reset and the test ports are left out,
# since they have no port budget in functional mode.
set inputs [get_ports {in_valid in_data[*] out_ready ring_sync_in ring_data_in}]
set outputs [get_ports {in_ready out_valid out_data[*] ring_sync_out ring_data_out irq bist_done bist_fail}]
set port_pins {}
set strays {}
set ends {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
  lappend ends [get_property $path_end startpoint]
}
foreach pin $ends {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[info exists clock_pin($cell)]} {
    lappend port_pins $clock_pin($cell)
  } else {
    lappend strays [get_full_name $pin]
  }
}
set port_pins [lsort -unique $port_pins]
foreach name [lsort -unique $strays] {
  puts "port path ends at $name, which is no register or macro of one clock"
}

# Judge each port register against the mean of its clock
# A register passes within 2% of its clock's period or 300 ps of the mean,
# whichever is larger, and a macro within 3% or 500 ps. CLOCK_LIMIT_SCALE
# multiplies every limit, so a small value shows the check failing.
set mean_of [dict create]
foreach key [dict keys $members *,register] {
  set values [lmap name [dict get $members $key] {set arrival($name)}]
  dict set mean_of [lindex [split $key ,] 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set report [dict create]
set counts [dict create]
set port_register_worst 0.0
set port_failures 0
foreach name $port_pins {
  set cell [get_cells -of_objects [get_pins $name]]
  set is_macro [string match RM_IHPSG13_* [get_property $cell ref_name]]
  set clock [get_full_name [get_property [get_pins $name] clocks]]
  set period [get_property [get_clocks $clock] period]
  if {$is_macro} {
    set limit [expr {$scale * max(0.03 * $period, 0.5)}]
  } else {
    set limit [expr {$scale * max(0.02 * $period, 0.3)}]
    set port_register_worst [expr {max($port_register_worst, abs($arrival($name) - [dict get $mean_of $clock]))}]
  }
  set offset [expr {$arrival($name) - [dict get $mean_of $clock]}]
  if {![dict exists $report $clock] || abs($offset) > abs([lindex [dict get $report $clock] 1])} {
    dict set report $clock [list $name $offset $limit]
  }
  dict incr counts $clock
  if {abs($offset) > $limit} {
    puts [format "  %s %+.3f ns from the %s mean (limit %.3f)" $name $offset $clock $limit]
    incr port_failures
  }
}
puts "port registers against the mean of their clock (ns)"
foreach clock [lsort [dict keys $report]] {
  lassign [dict get $report $clock] name offset limit
  puts [format "  %-9s mean %.3f, %3d port registers, worst %+.3f ns at %s (limit %.3f)" \
    $clock [dict get $mean_of $clock] [dict get $counts $clock] $offset $name $limit]
}
if {[dict size $report] == 0} {
  lappend failures "no register on a port path was found"
}
if {$port_failures > 0} {
  lappend failures "$port_failures port registers over their limit from the clock mean"
}

# Judge the slew at every clock network pin
# Pad pins are left out, because the board driver and load set their slew.
set worst_slew [dict create]
set pins_of [dict create]
set over [dict create]
set over_pins {}
foreach pin [dict keys $network] {
  set slew [get_property $pin slew_max]
  foreach clock [dict get $network $pin] {
    dict incr pins_of $clock
    if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
      dict set worst_slew $clock [list $slew [get_full_name $pin]]
    }
    if {$slew > $slew_limit} {
      dict incr over $clock
    }
  }
  if {$slew > $slew_limit} {
    lappend over_pins [list $slew [get_full_name $pin]]
  }
}
puts [format "clock network slew, late, limit %.3f ns" $slew_limit]
puts [format "  %-9s %6s %7s %5s  %s" clock pins worst over "worst pin"]
foreach clock [lsort [dict keys $worst_slew]] {
  lassign [dict get $worst_slew $clock] slew name
  puts [format "  %-9s %6d %7.3f %5d  %s" $clock [dict get $pins_of $clock] $slew \
    [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}] $name]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over_pins] 0 9] {
  puts [format "  %.3f ns at %s" {*}$entry]
}
if {[llength $over_pins] > 0} {
  lappend failures [format "%d clock network pins over the slew limit of %.3f ns" [llength $over_pins] $slew_limit]
}

# Judge the release targets on the slow corner in func
set missed {}
if {$corner eq "slow" && $mode eq "func"} {
  proc target {key met text} {
    upvar missed missed
    puts [format "  %-21s %-7s %s" $key [expr {$met ? "met" : "missed"}] $text]
    if {!$met} {
      lappend missed $key
    }
  }

  # Read the sign-off figures
  # A figure that cannot be read misses its target.
  set report_path [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "build/signoff/brc_chip/report.json"}]
  set figures [dict create]
  set report_problem ""
  if {![file exists $report_path]} {
    set report_problem "no sign-off report at $report_path"
  } elseif {[catch {
    package require json
    set channel [open $report_path]
    set text [read $channel]
    close $channel
    set figures [dict get [json::json2dict $text] figures]
  } message]} {
    set report_problem "cannot read the figures of $report_path ($message)"
  }
  proc figure {name} {
    upvar figures figures
    if {[dict exists $figures $name] && [string is double -strict [dict get $figures $name]]} {
      return [dict get $figures $name]
    }
    return ""
  }

  # Count the ECO clock delay buffers and the hold repair cells
  # repair_timing names its hold buffers hold<N>, and the repair stage names the
  # output ports' delay cells <port>_hold<stage>.
  set skew_buffers 0
  set hold_buffers 0
  set hold_delay_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_skew_buf* $name]} {
      incr skew_buffers
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      incr hold_buffers
    } elseif {[regexp {^[A-Za-z0-9_]+_hold[0-9]+$} $name]} {
      incr hold_delay_cells
    }
  }

  # Judge the tree targets
  puts "release targets"
  set all [dict get $statistics all]
  target clock_latest [expr {[lindex $all 3] <= 3.5}] \
    [format "latest clk register %.3f ns (at most 3.5)" [lindex $all 3]]
  target clock_spread [expr {[lindex $all 4] <= 0.5}] \
    [format "clk register spread %.3f ns, gated and ungated (at most 0.5)" [lindex $all 4]]
  target clock_port_registers [expr {$port_register_worst <= 0.3 && $skew_buffers == 0}] \
    [format "port registers within %.3f ns of their clock mean (at most 0.3), %d ECO clock delay buffers (none)" \
    $port_register_worst $skew_buffers]

  # Judge the sign-off figures
  set power [figure clock_power_mw]
  if {$report_problem ne ""} {
    target clock_power 0 "$report_problem (at most 32 mW)"
  } elseif {$power eq ""} {
    target clock_power 0 "no clock_power_mw in $report_path (at most 32 mW)"
  } else {
    target clock_power [expr {$power <= 32.0}] [format "clock network power %.2f mW (at most 32)" $power]
  }

  set setup_func [figure setup_slack_func_slow_1p08V_125C_ns]
  set setup_bist [figure setup_slack_bist_slow_1p08V_125C_ns]
  if {$report_problem ne ""} {
    target setup_margin 0 "$report_problem (at least +0.10 ns)"
  } elseif {$setup_func eq "" || $setup_bist eq ""} {
    target setup_margin 0 "no slow setup slack of func and bist in $report_path (at least +0.10 ns)"
  } else {
    target setup_margin [expr {min($setup_func, $setup_bist) >= 0.10}] \
      [format "worst setup %+.3f ns in func, %+.3f ns in bist, slow (at least +0.10)" $setup_func $setup_bist]
  }

  set hold_slacks {}
  foreach name [dict keys $figures hold_slack_*_ns] {
    if {[figure $name] ne ""} {
      lappend hold_slacks [figure $name]
    }
  }
  if {$report_problem ne ""} {
    target hold 0 "$report_problem (at least 0)"
  } elseif {[llength $hold_slacks] == 0} {
    target hold 0 "no hold slack by mode and corner in $report_path (at least 0)"
  } else {
    set worst_hold [tcl::mathfunc::min {*}$hold_slacks]
    target hold [expr {$worst_hold >= 0}] \
      [format "worst hold %+.3f ns over %d modes and corners (at least 0)" $worst_hold [llength $hold_slacks]]
  }
  puts "  hold repair cells: $hold_buffers hold buffers (hold<N>), $hold_delay_cells output delay cells (<port>_hold<stage>)"

  # Excuse the misses listed in signoff/pending
  set pending_path [file join $script_dir .. signoff pending]
  set pending {}
  if {[file exists $pending_path]} {
    set channel [open $pending_path]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)} $line -> key]} {
        lappend pending $key
      }
    }
    close $channel
  }
  set excused {}
  foreach key $missed {
    if {$key in $pending} {
      lappend excused $key
    } else {
      lappend failures "release target $key missed"
    }
  }
  puts "  excused by signoff/pending: [expr {[llength $excused] > 0 ? $excused : "none"}]"
}

# Report the verdict
if {[llength $failures] > 0} {
  foreach line $failures {
    puts "  $line"
  }
  puts "FAIL clocks at the $corner corner in $mode mode: [llength $failures] problems"
  exit 1
}
puts "PASS clocks at the $corner corner in $mode mode"
