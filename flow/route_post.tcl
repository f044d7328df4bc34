# After global routing: slew, capacitance and timing are repaired again on the global routes, with the
# flow's margins, the clock taps are balanced on the global routes (flow/route_balance.tcl), and antennas
# are repaired (flow/route_antennas.tcl). Every change is routed incrementally and the guides are written
# again for the detailed router.
#
# The balancing comes after the repairs: in the same session after it, repair_design stopped on the
# parasitics' state (EST-0104), in three trials of run 07, once the pad chains had been rebuilt. The hold
# change that it makes is left to the hold margin; no repair follows on the routed database yet. The
# repairs run outside the incremental routing, as in the flow's own step.

# The routed state before the hook is kept, so that the hook can be run again on its own.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_flow.odb

# Signal nets longer than MAX_WIRE_LENGTH are buffered, which the flow's repair_design_helper does not ask
# for. On run 08 the estimate missed the slew of long routed wires and of the diodes that the antenna repairs
# added to them. doc/physical.rst derives the length.
#
# The buffer trees of scan_en and scan_mode are left out of the length repair and only kept within the
# slew and capacitance limits. No sign-off mode times a path from them, and buffers every 400 um along their
# 6.3 mm branches only added delay (runs/09).
proc test_control_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending [lmap port {scan_en scan_mode} {[$block findBTerm $port] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL" && [$next getName] ni $found} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

estimate_parasitics -global_routing
set test_nets [get_nets [test_control_nets]]
puts "route-post: [llength $test_nets] nets of the test controls' trees left out of the length repair"
set_dont_touch $test_nets
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
unset_dont_touch $test_nets
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

source flow/route_balance.tcl
source flow/route_antennas.tcl

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
