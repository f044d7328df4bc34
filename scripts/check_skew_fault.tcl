# one core_clk sink behind 16 added clock buffers, which the skew check must reject: a despreader register,
# or with FAULT_SINK=sram the clk1 pin of u_symbol_store/u_ram2, behind its port gate
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]

# the first despreader register, a core_clk one, whose clock comes from a leaf clock buffer
set register ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match u_despreader/* [$inst getName]] || [$inst findITerm SCD] eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match "*__clkbuf_*" [[[$iterm getInst] getMaster] getName]]} {
      set register $inst
    }
  }
  if {$register ne ""} {
    break
  }
}
if {$register eq ""} {
  error "no register on a clock buffer"
}
set location [$register getLocation]

# the SRAM clock pin
if {[info exists ::env(FAULT_SINK)] && $::env(FAULT_SINK) eq "sram"} {
  set register [$block findInst u_symbol_store/u_ram2/u_macro]
  if {$register eq "NULL"} {
    error "no u_symbol_store/u_ram2/u_macro"
  }
  set clock_pin [$register findITerm clk1]
  set box [$clock_pin getBBox]
  set location [list [$box xMin] [$box yMin]]
}

set net [$clock_pin getNet]
set leaf [$net getName]
$clock_pin disconnect
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master skew_fault$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_fault_net$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
$clock_pin connect $net
global_connect
puts "[$register getName]/[[$clock_pin getMTerm] getName] moved behind 16 [$buffer_master getName] from $leaf"
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
