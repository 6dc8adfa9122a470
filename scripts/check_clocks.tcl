# Clock tree check at one corner

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $odb].spef"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast}} {
  puts "FAIL clocks: set CORNER to slow or fast"
  exit 1
}
if {$spef ne "placement" && ![file exists $spef]} {
  puts "FAIL clocks: no parasitics at $spef (CHECK_SPEF=placement estimates them from the placement)"
  exit 1
}

# Load this corner alone
source [file join [file dirname [info script]] .. flow scripts corner.tcl]
read_corner $corner

# Read the layout with propagated clocks
puts "checking $odb at the $corner corner"
read_db $odb
set ::clock_tree_built 1
read_sdc constraints/brc_func.sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
} else {
  read_spef $spef
  puts "parasitics read from $spef"
}

# Collect the clock pins of flip-flops and macros
# Clock gates also have a CLK pin but are part of the tree, so they are left out.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin register
  }
}
foreach pin [get_pins -hierarchical *.macro/*_CLK] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin macro
  }
}

# Read each sink's late arrival and slew by clock
set members [dict create]
set ambiguous 0
foreach {pin kind} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr ambiguous
    continue
  }
  set clock [get_full_name $clocks]
  set name [get_full_name $pin]
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $name
  set arrival($name) [get_property $pin arrival_max_rise]
  set slew($name) [get_property $pin slew_max]
  dict lappend members $clock,$kind $name
}
if {$ambiguous > 0} {
  puts "$ambiguous clock pins carry several clocks and are left out"
}

# Print insertion delay, spread and slew per clock
set worst_slew 0.0
set worst_slew_pin ""
set mean_of [dict create]
puts [format "  %-9s %-9s %6s %7s %7s %7s %7s %9s" clock sinks pins "min" mean "max" skew "max slew"]
set clock_names {}
foreach clock_object [all_clocks] {
  lappend clock_names [get_name $clock_object]
}
foreach clock [lsort $clock_names] {
  set found 0
  foreach kind {register macro} {
    if {![dict exists $members $clock,$kind]} continue
    set values {}
    set clock_slew 0.0
    foreach name [dict get $members $clock,$kind] {
      lappend values $arrival($name)
      set clock_slew [expr {max($clock_slew, $slew($name))}]
      if {$slew($name) > $worst_slew} {
        set worst_slew $slew($name)
        set worst_slew_pin $name
      }
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$kind eq "register"} {
      dict set mean_of $clock $mean
    }
    puts [format "  %-9s %-9s %6d %7.3f %7.3f %7.3f %7.3f %9.3f" $clock ${kind}s [llength $values] \
      $least $mean $most [expr {$most - $least}] $clock_slew]
    incr found
  }
  if {!$found} {
    foreach source [get_property [get_clocks $clock] sources] {
      puts [format "  %-9s no register or macro clock pins, %.3f ns at its source %s" $clock \
        [get_property $source arrival_max_rise] [get_full_name $source]]
    }
  }
}
puts "  (arrivals in ns, late, with the constraints' derates)"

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
set scale [expr {[info exists ::env(CLOCK_LIMIT_SCALE)] ? $::env(CLOCK_LIMIT_SCALE) : 1.0}]
set failures {}
set report [dict create]
set counts [dict create]
foreach name $port_pins {
  set cell [get_cells -of_objects [get_pins $name]]
  set is_macro [string match RM_IHPSG13_* [get_property $cell ref_name]]
  set clock [get_full_name [get_property [get_pins $name] clocks]]
  set period [get_property [get_clocks $clock] period]
  if {$is_macro} {
    set limit [expr {$scale * max(0.03 * $period, 0.5)}]
  } else {
    set limit [expr {$scale * max(0.02 * $period, 0.3)}]
  }
  set offset [expr {$arrival($name) - [dict get $mean_of $clock]}]
  if {![dict exists $report $clock] || abs($offset) > abs([lindex [dict get $report $clock] 1])} {
    dict set report $clock [list $name $offset $limit]
  }
  dict incr counts $clock
  if {abs($offset) > $limit} {
    lappend failures [format "%s %+.3f ns from the %s mean (limit %.3f)" $name $offset $clock $limit]
  }
}
foreach clock [lsort [dict keys $report]] {
  lassign [dict get $report $clock] name offset limit
  puts [format "  %-9s %3d port registers, worst %+.3f ns from the mean at %s (limit %.3f)" \
    $clock [dict get $counts $clock] $offset $name $limit]
}
if {[dict size $report] == 0} {
  lappend failures "no register on a port path was found"
}

# Report clock-pin slew without judging it
# The functional constraints set no slew limit on clock paths.
puts [format "worst clock-pin slew %.3f ns at %s, not judged here" $worst_slew $worst_slew_pin]

if {[llength $failures] > 0} {
  foreach line [lrange $failures 0 9] {
    puts "  $line"
  }
  puts "FAIL clocks at the $corner corner: [llength $failures] port registers over the limit"
  exit 1
}
puts "PASS clocks at the $corner corner: every port register within its limit of the clock mean"
