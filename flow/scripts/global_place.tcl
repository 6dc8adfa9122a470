# Global placement and scan stitching

source flow/scripts/load.tcl
load_stage $flow_dir/5_pdn.odb
set block [ord::get_db_block]

# Find the pad net behind a port, creating it where the RTL leaves it open
proc pad_net {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set core_side [$inst findITerm $pin]
      set net [$core_side getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_core"]
        $core_side connect $net
      }
      return [list $core_side $net]
    }
  }
  fail "no pad for $port"
}

# Spread the cells, timing- and routability-driven
# Without the routability pass the global routes of one netlist needed 13
# overflow iterations, whose detours around the differential encoder's SRAM
# left the repair on the routes at -1.815 ns; with it they needed 6 and the
# repair began at -1.010 ns and met timing.
global_placement -density 0.55 -timing_driven -routability_driven -pad_left 1 -pad_right 1
puts "global placement done"

# Place the spare groups
# They are fixed on the spread cells, which detailed placement moves aside.
# Placed ahead of global placement, they left the logic spread otherwise and
# its global routes crowded: the repair on the global routes began at
# -2.232 ns on 514 endpoints and ended at -1.512 ns, against -0.838 ns and
# 0.000 ns with the groups placed here.
source flow/scripts/spares.tcl

# Put each spare revision tie beside its kept tie
# Detailed placement legalizes the pair.
for {set bit 0} {$bit < 8} {incr bit} {
  set kept [$block findInst u_core.u_regfile.u_revision.bit${bit}_tie]
  set spare [$block findInst u_core.u_regfile.u_revision.bit${bit}_spare]
  if {$kept eq "NULL" || $spare eq "NULL"} {
    fail "revision bit $bit has lost a tie cell"
  }
  lassign [$kept getLocation] x y
  $spare setLocation [expr {$x + [[$kept getMaster] getWidth]}] $y
  $spare setPlacementStatus PLACED
}

# Collect the scan flip-flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
puts "stitching $count scan flip-flops into 4 chains"

# Order them in a serpentine over horizontal stripes, so that each chain stays local
set core [$block getCoreArea]
set stripes 16
set stripe_height [expr {double([$core dy]) / $stripes}]
set ordered {}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set members {}
  foreach flop $flops {
    set row [expr {min($stripes - 1, max(0, int(([lindex $flop 2] - [$core yMin]) / $stripe_height)))}]
    if {$row == $stripe} {
      lappend members $flop
    }
  }
  set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
  lappend ordered {*}[lsort -integer $direction -index 1 $members]
}

# Cut the order into four chains that differ by one flip-flop at most
set chains {}
set start 0
for {set chain 0} {$chain < 4} {incr chain} {
  set length [expr {$count / 4 + ($chain < $count % 4 ? 1 : 0)}]
  lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
}

# Keep every chain's end off a synchronizer's first stage and off a spare
# The first stage may go metastable in capture, so it must not drive scan_out
# directly. A spare flip-flop there would be upsized by repair for the wire to
# the pad, which its fixed group leaves no room for.
proc unfit_end {inst} {
  return [regexp {stage1$|^spare_} [$inst getName]]
}
set fixed {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set swap $last
  while {$swap > 0 && [unfit_end [lindex $members $swap 0]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set tail [lindex $members $last]
    lset members $last [lindex $members $swap]
    lset members $swap $tail
  }
  lappend fixed $members
}
set chains $fixed

# Find the test mode net behind its pad
lassign [pad_net test_mode p2c] test_pin test_net

# Gate a scan end with test_mode
# Outside test the gate holds the chain's end quiet: scan_in reaches no SCD pin
# and scan_out stays low, so the scan pads carry no functional data and no
# switching in func and bist. The gate is put at the pad's core-side pin, and
# detailed placement legalizes it.
proc test_gate {name input near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_and2_2]
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $::test_net
  set output [odb::dbNet_create $block "${name}_x"]
  [$gate findITerm X] connect $output
  lassign [$near getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return [list $gate $output]
}

# Connect Q to the next SCD, from scan_in to scan_out
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [pad_net "scan_in\[$chain\]" p2c] in_pin in_net
  lassign [test_gate "scan_in${chain}_gate" $in_net $in_pin] in_gate previous
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }
  lassign [pad_net "scan_out\[$chain\]" c2p] out_pin tie_net
  lassign [test_gate "scan_out${chain}_gate" $previous $out_pin] out_gate gated
  $out_pin disconnect
  $out_pin connect $gated

  # Remove the tie cell that held scan_out low
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set members [lindex $chains $chain]
  puts [format "  chain %d: %d flip-flops, ends on %s" $chain [llength $members] [[lindex $members end 0] getName]]
}

check_constraints

write_db $flow_dir/6_place.odb
puts "wrote $flow_dir/6_place.odb"
