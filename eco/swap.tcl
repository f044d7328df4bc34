# ECO stage 1: the banned cells swapped for allowed ones on the frozen database, and legalized
source eco/common.tcl

# frozen figures with the updated rules
constraints frozen
report_figures frozen
report_electrical frozen
count_cells "frozen database" $banned_pattern
set channel [open $out/frozen_clock_cells.txt w]
puts $channel [clock_cells "frozen database"]
close $channel
hold_buffers "frozen database"
step "frozen figures"

remove_fillers
reroute::record
set start_cells $reroute::start_cells

source eco/swap_banned.tcl
global_connect
set channel [open $out/delay_swaps.txt w]
dict for {name cell} $start_cells {
  if {[regexp {__(dlygate|dlymetal)} [lindex $cell 0]] && [$block findInst $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
step swap

# A mux4 becomes three mux2 cells at its place, so the swapped cells are legalized, moving their neighbours
# by at most ECO_MAX_DISPLACEMENT. The swap changes cells in place and no wire, so the extracted parasitics
# still hold; they are read again, because the timer drops a net's parasitics when a pin on it changes.
set reroute::max_displacement $::env(ECO_MAX_DISPLACEMENT)
reroute::place
set nets [reroute::release]
read_parasitics frozen
report_figures "after swap"
report_electrical "after swap"
step legalization

write_db $out/1_swap.odb
puts "eco: swap stage [expr {[clock seconds] - $started}] s"
