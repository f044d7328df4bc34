# tap bank spacers
# The clock tree's leaf buffers, the hold buffers and the diodes land beside the tap bank's registers
# after placement. For global placement each live and staging register gets a spacer cell of 20 um2 on its
# data input and output nets, which keeps that room beside it, and flow/place_post.tcl removes the spacers
# again. The tap bank's bins then average about 0.37 at the block's density of 0.50. The placer of this
# release does not apply padding set by instance (set_placement_padding -instances), and a partial
# blockage over the tap bank's band pushed part of its registers into the gap below, at the full density.
set block [ord::get_db_block]
set spacer_master [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_8]
set spacers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tap_bank/g_antenna.*\.(live|staging)} [$inst getName]]} {
    continue
  }
  set q [$inst findITerm Q]
  set d [$inst findITerm D]
  if {$q eq "NULL" || $d eq "NULL" || [$q getNet] eq "NULL" || [$d getNet] eq "NULL"} {
    continue
  }
  set spacer [odb::dbInst_create $block $spacer_master tap_bank_spacer_$spacers]
  [$spacer findITerm A] connect [$q getNet]
  [$spacer findITerm B] connect [$d getNet]
  incr spacers
}
puts "tap bank spacers: $spacers"
