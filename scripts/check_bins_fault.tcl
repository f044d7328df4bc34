# clkbuf_8 cells stacked on one staging register of the tap bank, 1,600 um2 in all, which the bin check
# must reject
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set register {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tap_bank/g_antenna.*\.staging} [$inst getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  puts "no staging register in $::env(CHECK_ODB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(1600.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $buffer bin_fault$index]
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
}
puts [format "added %d %s on %s" $count [$buffer getName] [$register getName]]
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
