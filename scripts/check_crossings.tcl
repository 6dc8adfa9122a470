# Gray pointer crossing bounds

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_DIR)/7_detail.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/brc_func.sdc"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach input [list $odb $sdc] {
  if {![file readable $input]} {
    puts "FAIL crossings: cannot read $input"
    exit 1
  }
}

# Read the slow corner and the functional constraints
puts "checking the Gray pointer bounds of $odb under $sdc"
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach name {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
              RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
read_db $odb
read_sdc $sdc

# Find the first stage of every pointer synchronizer
# Each Gray bit is read correctly only while the bits' delays differ by less
# than one period of the clock that moves them, so the bound on each path into
# a first stage must not exceed the launching clock's period.
set stages {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {fifo\.(rd|wr)_pointer_sync\.bit_sync\[[0-9]+\]\.stage1$} $name]} {
    lappend stages $name
  }
}
if {[llength $stages] == 0} {
  puts "FAIL crossings: no pointer synchronizer found in $odb"
  exit 1
}

# Read each path's bound and launching clock from its report
set failures 0
foreach stage [lsort -dictionary $stages] {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins "$stage/D"] -digits 3
  set report [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)\s*\([^)]*clocked by (\S+)\)} $report -> start clock] ||
      ![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+max_delay} $report -> bound] ||
      ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
    puts "FAIL crossings: no max_delay path report into $stage"
    puts $report
    incr failures
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set detail "$start ($clock, [format %.2f $period] ns) to $stage: bound $bound ns, slack $slack ns"
  if {$bound > $period + 0.001} {
    puts "FAIL crossing: $detail, over the launching clock's period"
    incr failures
  } else {
    puts "PASS crossing: $detail"
  }
}

# Judge
if {$failures > 0} {
  puts "FAIL crossings: $failures of [llength $stages] pointer paths"
  exit 1
}
puts "PASS crossings: [llength $stages] pointer paths bounded by their launching clock's period"
