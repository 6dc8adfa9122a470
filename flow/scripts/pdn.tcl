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
