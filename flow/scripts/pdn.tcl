# Power grid

source flow/scripts/load.tcl
load_stage $flow_dir/4_scan.odb
set block [ord::get_db_block]
connect_supplies

# Find the core supply pads
set power_pads {}
set ground_pads {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { lappend power_pads [$inst getName] }
    sg13g2_IOPadVss { lappend ground_pads [$inst getName] }
  }
}
puts "core supply pads: [llength $power_pads] VDD, [llength $ground_pads] VSS"
if {[llength $power_pads] != 6 || [llength $ground_pads] != 6} {
  fail "expected six VDD and six VSS pads"
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring and straps
# TopMetal2 lines wider than 5 um must stay 5 um apart where they run side by side
# for over 50 um, so every pair of wide lines is spaced exactly that.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch 150.0 -offset 60.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 150.0 -offset 60.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Reach the SRAM supply pins with Metal5 straps
# Their VDD! pins are only 39 um long, so the pitch keeps two VDD straps over them.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} -halo {1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Tap the pad ring only at the core supply pads
# pdngen taps every pad on the supply net, so the other ring cells leave the net
# while the grid is built and join it again after.
set detached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD PAD_POWER PAD_SPACER PAD_INPUT PAD_OUTPUT PAD_INOUT}} continue
  if {[$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  foreach pin {vdd vss} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr detached
    }
  }
}
puts "detached $detached pad ring supply pins"

pdngen
connect_supplies

# Join every VDD pad to the VDD ring
# pdngen makes no join at the VDD pads themselves, whose core-side TopMetal2 vdd pin
# lies inside the cell's TopMetal2 obstruction. Without these joins the whole core
# current runs along the pad ring rails to the joins at the west and east VSS pads,
# and the drop triples. Each join runs on TopMetal2 from that pin to the ring, 5 um
# clear of the VSS straps there. TopMetal2 wider than 30 um needs slits (Slt.c.TM2,
# SG13G2 Layout Rules, section 5.25), so a join wider than 28 um is drawn as
# strips of at most 28 um, 5 um apart: the spacing that wide TopMetal2 lines keep
# (TM2.bR, the same section).
proc pad_pin_box {inst mterm layer} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set box {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer || [$geometry yMin] < $height / 2} continue
      set corners {}
      foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
        switch [$inst getOrient] {
          R0 { lappend corners $x $y }
          MX { lappend corners $x [expr {$height - $y}] }
          R90 { lappend corners [expr {$height - $y}] $x }
          MXR90 { lappend corners $y $x }
          default { fail "pad [$inst getName] has an unexpected orientation [$inst getOrient]" }
        }
      }
      lassign $corners x0 y0 x1 y1
      set box [list [expr {[$origin xMin] + min($x0, $x1)}] [expr {[$origin yMin] + min($y0, $y1)}] \
        [expr {[$origin xMin] + max($x0, $x1)}] [expr {[$origin yMin] + max($y0, $y1)}]]
    }
  }
  return $box
}

set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set core [$block getCoreArea]
set clearance 5000
set strip_max 28000
set strip_gap 5000
set cut_size 900
set cut_space 1060
set enclosure 500

# Find the VDD ring sides
set ring {}
foreach wire [$vdd_net getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal1"} {
      dict set ring [expr {[$box xMin] < [$core xMin] ? "west" : "east"}] $box
    } elseif {$layer eq "TopMetal2"} {
      dict set ring [expr {[$box yMin] < [$core yMin] ? "south" : "north"}] $box
    }
  }
}
if {[dict size $ring] != 4} {
  fail "VDD ring has [dict size $ring] sides"
}

# Collect the VSS TopMetal2 shapes
set blockers {}
foreach wire [$vss_net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $tm2} {
      lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Draw one join strip from the pin to the far edge of the ring side; on the west
# and east sides drop it onto the TopMetal1 ring side through a TopVia2 array
proc draw_join {joins side across low high ring_box} {
  global block tm1 tm2 cut cut_size cut_space enclosure
  if {$side in {west east}} {
    odb::dbSBox_create $joins $tm2 [lindex $across 0] $low [lindex $across 1] $high STRIPE
    set columns [expr {([$ring_box getDX] - 2 * $enclosure + $cut_space) / ($cut_size + $cut_space)}]
    set rows [expr {($high - $low - 2 * $enclosure + $cut_space) / ($cut_size + $cut_space)}]
    set via_name "pad_join_${columns}x${rows}"
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $via_name]
      set params [$via getViaParams]
      set x_enclosure [expr {([$ring_box getDX] - $columns * $cut_size - ($columns - 1) * $cut_space) / 2}]
      set y_enclosure [expr {($high - $low - $rows * $cut_size - ($rows - 1) * $cut_space) / 2}]
      $params setBottomLayer $tm1
      $params setCutLayer $cut
      $params setTopLayer $tm2
      $params setXCutSize $cut_size
      $params setYCutSize $cut_size
      $params setXCutSpacing $cut_space
      $params setYCutSpacing $cut_space
      $params setNumCutCols $columns
      $params setNumCutRows $rows
      $params setXBottomEnclosure $x_enclosure
      $params setYBottomEnclosure $y_enclosure
      $params setXTopEnclosure $x_enclosure
      $params setYTopEnclosure $y_enclosure
      $via setViaParams $params
    }
    odb::dbSBox_create $joins $via [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}] [expr {($low + $high) / 2}] STRIPE
  } else {
    odb::dbSBox_create $joins $tm2 $low [lindex $across 0] $high [lindex $across 1] STRIPE
  }
}

set joins [odb::dbSWire_create $vdd_net ROUTED]
foreach name $power_pads {

  # Find the pad's core-side pin and ring side
  set inst [$block findInst $name]
  set pin [pad_pin_box $inst [[$inst getMaster] findMTerm vdd] $tm2]
  if {$pin eq ""} {
    fail "pad $name has no core-side TopMetal2 vdd pin"
  }
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
  set bbox [$inst getBBox]
  if {[$bbox xMax] <= [$core xMin]} {
    set side west
  } elseif {[$bbox xMin] >= [$core xMax]} {
    set side east
  } elseif {[$bbox yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set ring_box [dict get $ring $side]

  # Span the join from the pin to the far edge of the ring
  if {$side in {west east}} {
    set across [list [expr {min($pin_x0, [$ring_box xMin])}] [expr {max($pin_x1, [$ring_box xMax])}]]
    set along [list $pin_y0 $pin_y1]
  } else {
    set across [list [expr {min($pin_y0, [$ring_box yMin])}] [expr {max($pin_y1, [$ring_box yMax])}]]
    set along [list $pin_x0 $pin_x1]
  }

  # Cut out the VSS straps with their clearance
  set free [list $along]
  foreach blocker $blockers {
    lassign $blocker bx0 by0 bx1 by1
    if {$side in {west east}} {
      set cross [list $bx0 $bx1]
      set block_along [list [expr {$by0 - $clearance}] [expr {$by1 + $clearance}]]
    } else {
      set cross [list $by0 $by1]
      set block_along [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
    }
    if {[lindex $cross 1] <= [lindex $across 0] - $clearance || [lindex $cross 0] >= [lindex $across 1] + $clearance} continue
    set pieces {}
    foreach piece $free {
      lassign $piece low high
      if {[lindex $block_along 0] > $low} {
        lappend pieces [list $low [expr {min($high, [lindex $block_along 0])}]]
      }
      if {[lindex $block_along 1] < $high} {
        lappend pieces [list [expr {max($low, [lindex $block_along 1])}] $high]
      }
    }
    set free {}
    foreach piece $pieces {
      if {[lindex $piece 1] > [lindex $piece 0]} { lappend free $piece }
    }
  }
  set low 0
  set high 0
  foreach piece $free {
    if {[lindex $piece 1] - [lindex $piece 0] > $high - $low} { lassign $piece low high }
  }
  if {$high - $low < 10000} {
    fail "no room for a VDD join at pad $name"
  }

  # Split the join into strips of at most strip_max, strip_gap apart, on a 10 nm grid
  set count [expr {int(ceil(double($high - $low + $strip_gap) / ($strip_max + $strip_gap)))}]
  set strip_width [expr {(($high - $low - ($count - 1) * $strip_gap) / $count) / 10 * 10}]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set strip_low [expr {$low + $i * ($strip_width + $strip_gap)}]
    set strip_high [expr {$i == $count - 1 ? $high : $strip_low + $strip_width}]
    if {$strip_high - $strip_low > $strip_max} {
      fail "join strip at pad $name is [expr {($strip_high - $strip_low) / 1000.0}] um wide, over [expr {$strip_max / 1000.0}] um"
    }
    lappend strips [list $strip_low $strip_high]
  }
  foreach strip $strips {
    lassign $strip low high
    draw_join $joins $side $across $low $high $ring_box
  }
  puts "joined $name on the $side side in [llength $strips] strip(s) of [join [lmap strip $strips {expr {([lindex $strip 1] - [lindex $strip 0]) / 1000.0}}] { and }] um"
}

# Fail on a supply pin left off its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose < 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net
}
puts "power grid connected"

write_db $flow_dir/5_pdn.odb
puts "wrote $flow_dir/5_pdn.odb"
