# Single-corner views

# Read the cells, pads and SRAMs of one corner
# A generated clock's latency mixes the corners when several are loaded in one
# session, so a session that judges forwarded clocks or writes a timing model
# loads one corner alone.
proc read_corner {corner} {
  set views [dict create \
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  lassign [dict get $views $corner] cells pads srams
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${name}_$srams.lib
  }
}
