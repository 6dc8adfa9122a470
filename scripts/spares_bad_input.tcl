# Spare check bad inputs

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set revision_path u_core.u_regfile.u_revision

# Find the first spare flip-flop
set flop NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}

# Break its clock or chain, or one revision pair
# The revision cells are dont_touch, which must be lifted before an edit.
switch $::env(BAD_KIND) {
  clock -
  chain {
    set pin [$flop findITerm [expr {$::env(BAD_KIND) eq "clock" ? "CLK" : "SCD"}]]
    puts "disconnecting [$flop getName]/[[$pin getMTerm] getName] from [[$pin getNet] getName]"
    $pin disconnect
  }
  revision {
    set kept [$block findInst $revision_path.bit0_tie]
    set spare [$block findInst $revision_path.bit0_spare]
    set net [[$kept findITerm L_HI] getNet]
    puts "connecting [$spare getName]/L_LO to [$net getName]"
    $spare setDoNotTouch 0
    [$spare findITerm L_LO] connect $net
  }
  removed {
    set spare [$block findInst $revision_path.bit5_spare]
    puts "removing [$spare getName]"
    $spare setDoNotTouch 0
    odb::dbInst_destroy $spare
  }
  default {
    puts "FAIL: BAD_KIND is clock, chain, revision or removed"
    exit 1
  }
}

write_db $::env(BAD_OUTPUT)
puts "wrote $::env(BAD_OUTPUT)"
