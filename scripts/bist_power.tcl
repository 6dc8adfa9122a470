# BIST power from simulated activity

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the typical corner
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
puts "bist_power: instances [llength [$block getInsts]] in $::env(POWER_ODB)"

# Require a Liberty cell for every master with signal pins, bond pads aside
# A cell without one draws no power in the report, so it must not pass unseen.
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unmodelled 0
dict for {name count} $masters {
  if {[llength [get_lib_cells -quiet $name]] > 0} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  puts "bist_power: no Liberty cell for $name ($count instances, [$master getType], $signals signal pins)"
  if {$signals > 0 && [$master getType] ne "COVER"} {
    incr unmodelled
  }
}
if {$unmodelled > 0} {
  puts "bist_power: FAIL, $unmodelled masters with signal pins have no Liberty cell"
  exit 1
}

# Time the bist mode on the built clock tree
read_sdc constraints/brc_bist.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "bist_power: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "bist_power: parasitics estimated from placement"
}
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
puts "bist_power: [llength $macros] SRAM macros"

# Report each window of the run
foreach {window vcd} $::env(POWER_WINDOWS) {
  puts "bist_power: begin window $window"
  read_vcd -scope bist_tb/dut $vcd
  report_activity_annotation
  report_activity_annotation -report_unannotated > $::env(POWER_OUT)/unannotated_$window.txt
  report_power -digits 6
  report_power -instances $macros -digits 6
  puts "bist_power: end window $window"
}
