# Floorplan and pad ring

source flow/scripts/load.tcl
load_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]

# Keep the hand-placed kit cells of the RTL through buffer removal
set_dont_touch [get_cells -hierarchical *u_out_clk_buffer*]

# Remove the buffers that ABC left in the netlist
remove_buffers
unset_dont_touch [get_cells -hierarchical *u_out_clk_buffer*]

# Keep the revision tie cells, one to a bit, out of the tie repair
# Their supplies are connected first, because a global connection skips a
# dont_touch cell.
connect_supplies
set_dont_touch [get_cells u_core.u_regfile.u_revision.*]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_tie* [$master getName]]} {
      incr logic_cells
    }
  }
}
puts "synthesized logic cells: $logic_cells, buffers and ties aside"
puts [format "synthesized cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Use the frozen core outline
# The outline was fixed at RTL freeze so that the routed cell and macro area of
# the first full run, 2,614,704 um2, fills 52% of it. Before freeze the core was
# sized from the synthesized area times 1.35, which the projection below still
# prints. CORE_SIZE (width and height in um) overrides the outline for a trial.
set growth 1.35
set core_width 2342.40
set core_height 2147.04
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
puts [format "core %.2f x %.2f um, planned utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($growth * $cell_area + $macro_area) / ($core_width * $core_height)}]]

# Add the pad ring around the core
# The margin holds the TopMetal core ring between the pads and the rows.
set ring_margin 40.0
set pad_depth 180.0
set bond_pad 70.0
set seal_ring_offset 70.0
set bond_depth [expr {$bond_pad + $seal_ring_offset}]
set edge [expr {$ring_margin + $pad_depth + $bond_depth}]
set core_x [expr {ceil($edge / $site_width) * $site_width}]
set core_y [expr {ceil($edge / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# Put the routing tracks on the cell grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep signals on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Find the pad instance of a port or of a supply name
proc pad_of {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
    }
    fail "no pad drives or reads port $name"
  }
  if {[$block findInst $name] eq "NULL"} {
    fail "no pad instance $name"
  }
  return $name
}

# Expand a bus range into port names
proc bits {name low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Order every edge as the pinout gives it
# West and east run from south to north, north and south from west to east.
set pinout(IO_WEST) [list {*}[bits in_data 0 3] u_pad_west_vdd0 {*}[bits in_data 4 7] u_pad_west_vss0 \
  in_valid in_clk u_pad_west_iovdd0 u_pad_west_iovss0 in_ready {*}[bits in_data 8 11] u_pad_west_vdd1 \
  {*}[bits in_data 12 15]]
set pinout(IO_EAST) [list {*}[bits out_data 0 3] u_pad_east_vss0 {*}[bits out_data 4 7] u_pad_east_vdd0 \
  out_valid out_clk u_pad_east_iovdd0 u_pad_east_iovss0 out_ready {*}[bits out_data 8 11] u_pad_east_vss1 \
  {*}[bits out_data 12 15]]
set pinout(IO_NORTH) [list u_pad_north_vdd0 ring_clk ring_sync_in ring_data_in u_pad_north_iovdd0 \
  ring_sync_out u_pad_north_vss0 ring_data_out u_pad_north_iovss0 irq bist_done bist_fail u_pad_north_vdd1]
set pinout(IO_SOUTH) [list {*}[bits scan_in 0 1] u_pad_south_vss0 {*}[bits scan_in 2 3] test_mode scan_en \
  u_pad_south_iovdd0 clk u_pad_south_vdd0 rst_n u_pad_south_iovss0 {*}[bits scan_out 0 1] u_pad_south_vss1 \
  {*}[bits scan_out 2 3]]

# Make the pad rows
connect_supplies
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $bond_depth

# Place the pads
set placed 0
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set pads {}
  foreach name $pinout($row) {
    lappend pads [pad_of $name]
  }
  place_pads -row $row {*}$pads
  incr placed [llength $pads]
}
set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_insts [$inst getName]
  }
}
if {$placed != [llength $pad_insts]} {
  fail "the pinout places $placed pads, the netlist has [llength $pad_insts]"
}
puts "placed $placed pads"

# Fill the ring
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Place the bond pads outside the ring
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_insts
remove_io_rows
global_connect

write_db $flow_dir/2_floorplan.odb
puts "wrote $flow_dir/2_floorplan.odb"
