# ECO's last stage: the held clock buffers released, fill, outputs, and the figures of the extracted ECO
# database
source eco/common.tcl

foreach name [split [string trim [read [open $out/held_clock_cells.txt]]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

set remaining [count_cells "eco database" $banned_pattern]
if {[dict size $remaining] > 0} {
  error "banned cells remain"
}

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
step fill

write_db $out/eco.odb
write_def $out/eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/eco.v
write_sdc $out/eco.sdc
step outputs

# figures on the extracted ECO database, with fill
source flow/clock_pads.tcl
source flow/post_route.tcl
set post_route::out $out
set post_route::rules [dict create slow $kit/rules.openrcx.sky130A.max.calibre \
  typical $kit/rules.openrcx.sky130A.nom.calibre fast $kit/rules.openrcx.sky130A.min.calibre]
set post_route::cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
post_route::extract eco
constraints eco
step extraction
report_figures "after route"
report_electrical "after route"
set frozen_clock_cells [string trim [read [open $out/frozen_clock_cells.txt]]]
set eco_clock_cells [clock_cells "eco database"]
if {[lsort -stride 2 $eco_clock_cells] ne [lsort -stride 2 $frozen_clock_cells]} {
  puts "eco: the clock nets' drivers changed"
} else {
  puts "eco: the clock nets' drivers are those of the frozen database"
}
hold_buffers "eco database"
set reroute::drc_report $::env(ECO_DRC)
puts "eco: [reroute::router_violations] router violations after the last detailed route"
puts "eco: finish stage [expr {[clock seconds] - $started}] s"
