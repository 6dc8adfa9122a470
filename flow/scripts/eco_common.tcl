# Steps shared by the routed ECO stages (eco.tcl, eco_electrical.tcl)

# Extract the routes of the loaded database and write the slow (max) and fast
# (min) parasitics as <stem>_max.spef and <stem>_min.spef
# The kit's extraction rules are nominal only, so the slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, as sign-off does.
# Extraction rewrites the routed wires, which the router then refuses, so a
# stage extracts in a session of its own that writes only the parasitics.
# With a margin, a third file ${stem}_margin.spef carries the slow corner's
# capacitance times (1 + margin) more.
proc eco_extract {stem {margin 0.0}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${stem}_max.spef
  if {$margin > 0.0} {
    adjust_rc -cc_factor [expr {1.0 + $margin}] -gndc_factor [expr {1.0 + $margin}]
    write_spef ${stem}_margin.spef
    adjust_rc -cc_factor [expr {1.0 / (1.0 + $margin)}] -gndc_factor [expr {1.0 / (1.0 + $margin)}]
  }
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${stem}_min.spef
}

# Take the decap out, keeping where each cell was, and remember every other
# cell's master and place
# The new and resized cells need the free sites. Every decap cell is put back
# afterwards wherever no cell has come to overlap it.
proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_decaps {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lappend ::eco_decaps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "removed [llength $::eco_decaps] decap cells"
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# After the edits: legalize the new and resized cells alone, clear the wires
# of every net on them, route those nets globally, and put the decap back
proc eco_end {reports prefix} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isCore]} continue
    if {[dict exists $::eco_before $name] &&
        [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  puts "[llength $changed] cells new or resized"
  # The new cells go into the gaps beside locked cells, whose padding the
  # legalizer cannot keep, so padding is off here.
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Clear the wires of every net on a changed cell
  set cleared 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "cleared the wires of $cleared nets"
  global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt

  # Put the decap back where it fits
  set occupied [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set db [ord::get_db]
  foreach decap $::eco_decaps {
    lassign $decap name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "restored $restored of [llength $::eco_decaps] decap cells"
  connect_supplies
  check_placement -verbose
}

# Route the cleared nets, repair antennas in up to two rounds, and stop on
# any net left unrouted
proc eco_route {reports prefix} {
  set route_args [list -output_drc $reports/${prefix}_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 2} {incr round} {
    if {![check_antennas -report_file $reports/${prefix}_antennas.rpt]} {
      break
    }
    puts "antenna repair round $round"
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
  }
  check_antennas -report_file $reports/${prefix}_antennas.rpt
  if {![design_is_routed]} {
    fail "some nets are not routed"
  }
}
