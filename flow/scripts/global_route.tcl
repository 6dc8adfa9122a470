# Global routing and antenna repair

source flow/scripts/load.tcl
load_stage $flow_dir/9_repair.odb 1
set reports $flow_dir/reports
file mkdir $reports

# Route signals on Metal2 to Metal5
# Metal2 is derated most, because crowding it slows detailed routing most.
# Metal3 keeps 60% of its tracks, because at 50% the channels between stacked
# band SRAMs, where both macros' pins face each other, overflowed.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Put a diode beside each SRAM input and each gate that an SRAM drives
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a
# long net that ends on an SRAM's gates, nor one that an SRAM's output drives
# up to a gate on a higher metal. A net under 10 um across needs none: even
# routed twice that long on one layer, it stays under the ratio of 200 for the
# kit's smallest gate (0.13 x 0.15 um).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set short_nets 0
proc add_diode {iterm name} {
  set gate [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$gate findITerm A] connect [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr ::diodes
}
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[net_span $net] < 10.0} {
      incr short_nets
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm "sram_diode_$diodes"
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $sink "sram_diode_$diodes"
        }
      }
    }
  }
}
puts "$short_nets SRAM pins on nets under 10 um need no diode"
puts "placed $diodes diodes at SRAM pins and SRAM loads"
set_placement_padding -global -left 1 -right 1
detailed_placement
connect_supplies

# Route
pin_access
# A few tiles in those channels may keep an overflow of one track. Routing
# goes on with them, and the overflow left is reported for detailed routing
# to clear.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/11_congestion.rpt -verbose
puts "global routing done"

# Repair on the global routes
# Routed wires run longer than placement estimated around the macro column, so
# slew and setup are repaired again on the routes' parasitics, and only the
# nets that the legalizer touched are routed again.
set_placement_padding -global -left 1 -right 1
estimate_parasitics -global_routing
repair_design -max_wire_length $::max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/11_congestion_design.rpt
puts "design repair on the routes done"

# Buffer removal is left out, because it would take out the shift hold
# buffers that the functional constraints do not see.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/11_congestion_timing.rpt
puts "timing repair on the routes done"

# The incremental routes after the repairs run no extra iterations to clear
# overflow, and on run 10 they ended congested (GRT-0115). The next stage
# therefore routes the whole design again from this database.
write_db $flow_dir/11_grepair.odb
puts "wrote $flow_dir/11_grepair.odb"
