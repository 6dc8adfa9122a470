# Scan flip-flop replacement

source flow/scripts/load.tcl
load_stage $flow_dir/3_macros.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set pad [[[$block findBTerm scan_en] getNet] getITerms]
set scan_enable NULL
foreach iterm $pad {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
    set scan_enable [[$inst findITerm p2c] getNet]
    if {$scan_enable eq "NULL"} {
      set scan_enable [odb::dbNet_create $block scan_enable]
      [$inst findITerm p2c] connect $scan_enable
    }
  }
}
if {$scan_enable eq "NULL"} {
  fail "no pad for scan_en"
}

# Swap every flip-flop for its scan twin
# The kit's masters differ in pin count, so each flip-flop is rebuilt under its own name.
# scan_replace is not used, because it crashes on this netlist.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "scan flip-flops: [llength $flops]"

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    fail "[$inst getName] has no scan twin"
  }
}
connect_supplies

write_db $flow_dir/4_scan.odb
puts "wrote $flow_dir/4_scan.odb"
