# libraries, updated rc, database and constraints of an ECO stage, and the figures that each stage logs
set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
set started [clock seconds]
set last_step $started

proc step {name} {
  set now [clock seconds]
  puts "eco: step $name [expr {$now - $::last_step}] s"
  set ::last_step $now
}

set corners {slow ss typical tt fast ff}
define_corners {*}[dict keys $corners]
foreach {corner libraries} [list slow $::env(ECO_SLOW_LIBS) typical $::env(ECO_TYPICAL_LIBS) \
    fast $::env(ECO_FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

source $kit/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/route_global.tcl

set banned_cells [split [string trim [read [open $kit/banned_cells.txt]]] \n]
set banned_pattern "^([join $banned_cells |])\$"

# Parasitics extracted with the updated rules, max at ss, nom at tt and min at ff.
proc read_parasitics {name} {
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::out/$name.$corner.spef
  }
}

# The SDC measures the port budgets from the mean clock arrival, so it is read after the parasitics. It sets
# port loads, which the timer takes only from a later read of the parasitics.
proc constraints {spef} {
  read_parasitics $spef
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

# One line for each corner: setup and hold WNS and TNS over all path groups.
proc report_figures {stage} {
  dict for {corner label} $::corners {
    set figures {}
    foreach check {max min} name {setup hold} {
      set wns [sta::worst_slack -$check -corner $corner]
      set tns [sta::total_negative_slack -$check -corner $corner]
      lappend figures [format "%s WNS %.3f ns TNS %.3f ns" $name $wns $tns]
    }
    puts "eco: $stage $label [join $figures {, }]"
  }
  foreach clock {core_clk port_clk} {
    if {![catch {find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -scenes slow} path]
        && $path ne ""} {
      puts [format "eco: %s ss %s setup WNS %.3f ns" $stage $clock [get_property $path slack]]
    }
  }
}

proc report_electrical {stage} {
  puts "eco: $stage: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
}

proc count_cells {name pattern} {
  set counts [dict create]
  foreach inst [$::block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp $pattern $cell]} {
      dict incr counts $cell
    }
  }
  dict for {cell count} $counts {
    puts "eco: $name: $count $cell"
  }
  return $counts
}

# cells that drive clock nets, which the update must not touch
proc clock_cells {name} {
  set counts [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict incr counts [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  dict for {cell count} $counts {
    puts "eco: $name: clock net driver $count $cell"
  }
  return $counts
}

# Hold buffers against the standard-cell area: the repair's cells (hold*), the delay cells, and the
# allowed cells that took a delay cell's place, which keep that cell's name ($out/delay_swaps.txt).
proc hold_buffers {name} {
  set swaps [dict create]
  if {[file exists $::out/delay_swaps.txt]} {
    foreach swapped [split [string trim [read [open $::out/delay_swaps.txt]]] \n] {
      dict set swaps $swapped 1
    }
  }
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  set dbu [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [regexp {__(decap|lpflow_decapkapwr)_} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[^/]*$} [$inst getName]] || [regexp {__(dlygate|dlymetal)} [$master getName]]
        || [dict exists $swaps [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "eco: %s: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $name $count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

source flow/reroute.tcl
set reroute::out $out
set reroute::banned [concat $banned_cells $::env(ECO_DONT_USE)]
set_dont_use $banned_cells
set_dont_use $::env(ECO_DONT_USE)
