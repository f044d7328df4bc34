# Repairs before this stage work on estimated wires. On run 07 the extracted wires raised core_clk skew at
# ss from 0.348 to 1.033 ns and left hold, slew and SRAM load misses that nothing repaired, so the routed
# database is extracted here and repaired again, as described in the physical specification. The caller has
# the corners slow, typical and fast, the database and the SDC loaded.

if {![namespace exists ::reroute]} {
  source flow/reroute.tcl
}

namespace eval post_route {
  # set by the caller
  variable out .
  variable sdc ""
  variable rules {}
  variable cuts {}
  variable rounds 3
  variable setup_margin 0.0
  variable hold_margin 0.05
  variable clock_slew_target 0.13
  variable pad_master sky130_fd_sc_hd__clkbuf_8
  variable dont_use {}
  # 0 leaves the clock tree as it is
  variable clock_edits 1
  # The first round trims the clock where skew at a corner or clock-pin slew at tt exceeds these.
  variable trim_skew 0.0
  variable trim_slew 0.0
  # The ECO keeps every cell of the frozen database, so it only adds pads, named with their own tag.
  variable pads_add_only 0
  variable pad_tag _pad_
  # the router's report of the routed database that the stage starts from
  variable start_drc ""
  # Bound in microns on how far legalization moves placed cells (flow/reroute.tcl); 0 moves none.
  variable max_displacement 0
  # Slew margin in percent for the drivers that the electrical repair sizes on the extracted wires, and
  # the buffer that it inserts where no size meets the limit.
  variable electrical_margin 10
  variable electrical_buffer sky130_fd_sc_hd__buf_8
  variable edited {}
  # state
  variable scenes {slow ss typical tt fast ff}
  variable history {}
  variable started [clock seconds]
}

proc post_route::log {text} {
  puts "post-route: $text"
}

proc post_route::elapsed {} {
  return [expr {[clock seconds] - $::post_route::started}]
}

# Extraction of every corner, with the via resistances that sign-off sets, each corner in a session of its
# own on a copy of the database (flow/post_route_extract.tcl), read back for the timer.
proc post_route::extract {name} {
  variable scenes
  variable rules
  variable cuts
  variable out
  write_db $out/$name.extract.odb
  set commands {}
  set index 0
  foreach scene [dict keys $scenes] {
    set log $out/$name.$scene.extract.log
    lappend commands "(EXTRACT_DB=$out/$name.extract.odb EXTRACT_RULES=[dict get $rules $scene]\
      EXTRACT_SPEF=$out/$name.$scene.spef EXTRACT_CUTS='$cuts'\
      openroad -exit -no_splash -threads 1 flow/post_route_extract.tcl > $log 2>&1) & p$index=\$!"
    incr index
  }
  lappend commands "wait \$p0 && wait \$p1 && wait \$p2"
  if {[catch {exec sh -c [join $commands "; "]} message]} {
    error "extraction of $name failed: $message (logs $out/$name.*.extract.log)"
  }
  read_parasitics $name
}

proc post_route::read_parasitics {name {except {}}} {
  variable scenes
  variable out
  foreach scene [dict keys $scenes] {
    set spef $out/$name.$scene.spef
    if {[llength $except] > 0} {
      set spef [spef_without $spef $except]
    }
    read_spef -corner $scene $spef
  }
}

# A copy of a SPEF without the nets that the trim or the electrical repair changed, so that they keep the
# placement estimate instead of their wires from before the change. The SPEF names nets through its name
# map, with brackets escaped, except on nets named after a port.
proc post_route::spef_without {spef nets} {
  set names $spef.except
  set channel [open $names w]
  foreach net [lsort -unique $nets] {
    puts $channel [string map {[ \\[ ] \\]} $net]
    puts $channel $net
  }
  close $channel
  set copy [file rootname $spef].trimmed.spef
  exec awk {
    FNR == NR { wanted[$0] = 1; next }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*D_NET/ { in_map = 0; skip = ($2 in dropped) }
    in_map && ($2 in wanted) { dropped[$1] = 1 }
    !skip { print }
    /^\*END/ { skip = 0 }
  } $names $spef > $copy
  return $copy
}

# Register and SRAM clock pins of core_clk, as the own skew check and sign-off's clock-pin slew count them:
# SRAM clock pins at the rising edge, at which the SRAM registers its inputs. The timer's all_registers
# also returns the clock pins of the clock gates (their latch), which run 13's stage counted in its
# clock-pin slew (152 ps against sign-off's 126 ps); they are left out here and reported apart
# (post_route::gate_clock_pins).
proc post_route::is_clock_gate {pin} {
  return [string match "*__sdlclkp_*" [[[[db_iterm $pin] getInst] getMaster] getName]]
}

proc post_route::clock_sinks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^clk[0-9]*$} [[$iterm getMTerm] getName]]} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "core_clk"} {
              dict set found [get_full_name $pin] rise
            }
          }
        }
      }
    }
  }
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock core_clk] {
      if {![dict exists $found [get_full_name $pin]] && ![is_clock_gate $pin]} {
        dict set found [get_full_name $pin] $edge
      }
    }
  }
  return $found
}

# Arrivals of one pin at each corner, latest first: the timer keeps one path for each corner, and the slow
# corner is the latest.
proc post_route::corner_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator $edge max]
  set values {}
  while {[$iterator has_next]} {
    lappend values [expr {[[$iterator next] arrival] * 1e9}]
  }
  $iterator finish
  if {[llength $values] != 3} {
    error "[get_full_name $pin] has [llength $values] arrivals, not one for each corner"
  }
  return [lsort -real -decreasing $values]
}

proc post_route::db_iterm {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "no instance pin in the database for [get_full_name $pin]"
  }
  return $iterm
}

proc post_route::corner_slews {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set slews {}
  foreach scene {slow typical fast} {
    lappend slews [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 4]
  }
  return $slews
}

# Clock figures of each corner, without the SDC's derates, so that the arrivals are the tree's own as in
# the own skew check. The SDC is read again afterwards, which also moves the port budgets to the new mean
# arrival. Returns a dict: per corner skew, earliest, latest, mean, worst clock-pin slew and the pins over
# the target at tt.
proc post_route::clock_figures {} {
  variable clock_slew_target
  unset_timing_derate
  report_wns > /dev/null
  set figures [dict create]
  set sinks [clock_sinks]
  set count [dict size $sinks]
  foreach corner {ss tt ff} {
    dict set figures $corner [dict create earliest {1e9 {}} latest {-1e9 {}} sum 0.0 slew {0.0 {}} over 0]
  }
  dict for {name edge} $sinks {
    set pin [get_pins $name]
    set slews [corner_slews $pin $edge]
    foreach corner {ss tt ff} arrival [corner_arrivals $pin $edge] slew $slews {
      set item [dict get $figures $corner]
      if {$arrival < [lindex [dict get $item earliest] 0]} {
        dict set item earliest [list $arrival $name]
      }
      if {$arrival > [lindex [dict get $item latest] 0]} {
        dict set item latest [list $arrival $name]
      }
      dict set item sum [expr {[dict get $item sum] + $arrival}]
      if {$slew > [lindex [dict get $item slew] 0]} {
        dict set item slew [list $slew $name]
      }
      if {$slew > $clock_slew_target} {
        dict incr item over
      }
      dict set figures $corner $item
    }
  }
  foreach corner {ss tt ff} {
    set item [dict get $figures $corner]
    dict set item mean [expr {[dict get $item sum] / $count}]
    dict set item skew [expr {[lindex [dict get $item latest] 0] - [lindex [dict get $item earliest] 0]}]
    dict set item port {0.0 {}}
    dict set figures $corner $item
  }
  # Port registers: the first core_clk registers behind a data input and the last ones before a data
  # output, by their distance from the mean arrival. Scan, test and reset ports are left out.
  set ports {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -quiet *] {get_full_name $port}] {^(scan_|core_rst_n|port_rst_n|core_clk|port_clk)}]
  foreach {direction end} {-from endpoint -to startpoint} {
    set boundary {}
    foreach name $inputs {
      set port [get_ports $name]
      if {[get_property $port direction] eq ($direction eq "-from" ? "input" : "output")} {
        lappend boundary $port
      }
    }
    foreach path [find_timing_paths $direction $boundary -path_delay max -group_path_count 5000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -scenes slow] {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend ports [regsub {/[^/]*$} [get_full_name $pin] {}]
    }
  }
  set port_count 0
  foreach name [lsort -unique $ports] {
    foreach clock_pin [list $name/CLK] {
      if {![dict exists $sinks $clock_pin]} {
        continue
      }
      incr port_count
      set pin [get_pins $clock_pin]
      foreach corner {ss tt ff} arrival [corner_arrivals $pin [dict get $sinks $clock_pin]] {
        set offset [expr {$arrival - [dict get $figures $corner mean]}]
        if {abs($offset) > abs([lindex [dict get $figures $corner port] 0])} {
          dict set figures $corner port [list $offset $clock_pin]
        }
      }
    }
  }
  dict set figures port_registers $port_count
  set ::clock_tree_built 1
  source $::post_route::sdc
  set_propagated_clock [all_clocks]
  return $figures
}

# The clock gates' own clock pins over the clock-pin slew target at tt, each with the driver of its net, its
# load and its fanout: a figure apart from the register and SRAM pins, which sign-off counts.
proc post_route::gate_clock_pins {} {
  variable clock_slew_target
  set over {}
  set worst {0.0 {}}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set pin [get_pins [$inst getName]/CLK]
    set slew [lindex [corner_slews $pin rise] 1]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $clock_slew_target} {
      set net [[$inst findITerm CLK] getNet]
      set driver [[$net getFirstOutput] getInst]
      lappend over [format "%s %.3f ns (driver %s %s, %d loads)" [get_full_name $pin] $slew [$driver getName] \
        [regsub {^sky130_fd_sc_hd__} [[$driver getMaster] getName] {}] [expr {[$net getITermCount] - 1}]]
    }
  }
  return [format "clock gates' own clock pins at tt: %d of %d over %.3f ns, worst %.3f ns at %s%s" \
    [llength $over] $count $clock_slew_target {*}$worst [expr {[llength $over] > 0 ? ": [join $over {; }]" : ""}]]
}

proc post_route::antenna_nets {} {
  utl::suppress_message ANT 2
  set nets [check_antennas]
  utl::unsuppress_message ANT 2
  return $nets
}

# Worst setup path at ss between registers and at the ports, apart, as sign-off's func mode groups them.
proc post_route::worst_apart {} {
  set found {}
  foreach {kind arguments} [list register [list -from [all_registers] -to [all_registers]] \
      input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths {*}$arguments -path_delay max -scenes slow -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend found "$kind none"
      continue
    }
    lappend found [format "%s %.3f ns at %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  return [join $found ", "]
}

# One line for each corner, and the figures that decide the next round.
proc post_route::report {stage} {
  variable history
  set clock [clock_figures]
  dict for {scene corner} $::post_route::scenes {
    set item [dict get $clock $corner]
    set setup [sta::worst_slack -max -corner $scene]
    set hold [sta::worst_slack -min -corner $scene]
    log [format "%s %s: skew %.3f ns (%.3f ns at %s to %.3f ns at %s), mean arrival %.3f ns,\
port register %+.3f ns from it at %s (of %d), clock-pin slew %.3f ns at worst, %d pins over %.3f ns;\
 setup WNS %.3f TNS %.3f ns, hold WNS %.3f TNS %.3f ns" \
      $stage $corner [dict get $item skew] {*}[dict get $item earliest] {*}[dict get $item latest] \
      [dict get $item mean] {*}[dict get $item port] [dict get $clock port_registers] \
      [lindex [dict get $item slew] 0] [dict get $item over] $::post_route::clock_slew_target \
      $setup [sta::total_negative_slack -max -corner $scene] $hold [sta::total_negative_slack -min -corner $scene]]
    dict set clock $corner setup $setup
    dict set clock $corner hold $hold
  }
  log "$stage ss worst setup: [worst_apart]"
  log "$stage: [gate_clock_pins]"
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set antennas [antenna_nets]
  set violations [expr {$::reroute::drc_report ne "" ? [reroute::router_violations] : "n/a"}]
  log "$stage: $slew pins over the slew limit, $capacitance over the capacitance limit, $antennas antenna nets,\
    $violations router violations after the last detailed route ([elapsed] s)"
  dict set clock slew_pins $slew
  dict set clock capacitance_pins $capacitance
  dict set clock antennas $antennas
  # the routed database before any round has no report of its own and counts as clean
  dict set clock router_violations [expr {$violations eq "n/a" ? 0 : $violations}]
  lappend history $stage $clock
  return $clock
}

source flow/clock_trim.tcl

# Repairs on the extracted wires. post_route::edit reads the round's extraction over a placement estimate
# before any change, so that a net that the trim or the repairs change loses its extracted parasitics and is
# estimated from placement, while the others keep theirs.
proc post_route::repair {} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $::post_route::hold_margin -skip_buffer_removal
  # Setup is repaired without rebuffering (BufferMove): repair_timing on a routed database builds a net's
  # buffer tree from its routes, and stopped run 14's second round (RSZ-0074, ``u_fir/_0017_``: a route to 1
  # of 2 loads) on a net that no repair of the round had changed, so any rebuffer can stop the stage.
  repair_timing -setup -setup_margin $::post_route::setup_margin -repair_tns 100 -skip_buffer_removal \
    -sequence sizeup,swap,clone,split
}

# Slew and capacitance on the extracted wires
# repair_design estimates every net from placement, and on run 08 it found 40 of the 263 pins that the
# extraction put over a limit, most of them diodes on long nets. The nets of the pins over a limit at any
# corner are therefore taken from the extraction, before any change of the round.
proc post_route::electrical_nets {name} {
  variable out
  set block [ord::get_db_block]
  set nets [dict create]
  foreach scene {slow typical fast} {
    set file $out/$name.$scene.electrical.rpt
    report_check_types -max_slew -max_capacitance -violators -scenes $scene -no_line_splits > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set section ""
    foreach line [split $text \n] {
      regexp {^max (slew|capacitance)} $line -> section
      if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name limit]} {
        continue
      }
      # a capacitance miss leaves the slew limit open
      if {$section ne "slew"} {
        set limit 1e9
      }
      # The database escapes brackets in names where the timer does not, so each net is kept by both.
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        set sta_net [get_nets -of_objects $pin]
        set net [[sta::sta_to_db_net $sta_net] getName]
      } else {
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
          error "no pin or port $pin_name in $file"
        }
        set net [[$bterm getNet] getName]
        set sta_net [get_nets $net]
      }
      if {![dict exists $nets $net] || $limit < [lindex [dict get $nets $net] 0]} {
        dict set nets $net [list $limit $sta_net]
      }
    }
  }
  return $nets
}

proc post_route::worst_slew {net} {
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set vertex [lindex [$pin vertices] 0]
    foreach scene {slow typical fast} {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 4])}]
      }
    }
  }
  return $worst
}

proc post_route::net_passes {net limit} {
  if {[worst_slew $net] > $limit * (1.0 - $::post_route::electrical_margin / 100.0)} {
    return 0
  }
  foreach scene {slow typical fast} {
    if {[regexp {VIOLATED} [report_check_types -net $net -max_capacitance -violators -scenes $scene]]} {
      return 0
    }
  }
  return 1
}

# Larger sizes of the driver's kind that the stage may use, smallest first.
proc post_route::larger_sizes {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> kind drive]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${kind}_(\\d+)\$" [$candidate getName] -> size] && $size > $drive
          && [reroute::is_allowed [$candidate getName]]} {
        lappend sizes [list $size [$candidate getName]]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $sizes] {lindex $item 1}]
}

proc post_route::box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The point of a row nearest to x y (um), so outside the macros: a new buffer's place, which the legalizer
# then takes.
proc post_route::free_point {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cx [expr {min(max($px, [$box xMin]), [$box xMax] - 1)}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  return [list [expr {double([lindex $best 1]) / $dbu}] [expr {double([lindex $best 2]) / $dbu}]]
}

# Room (dbu) right of a cell in its row: up to the next cell's origin or the row's end.
proc post_route::room_right {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set limit ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      set limit [$box xMax]
    }
  }
  if {$limit eq ""} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    lassign [$other getLocation] ox oy
    if {$oy == $y && $ox > $x && $ox < $limit} {
      set limit $ox
    }
  }
  return [expr {$limit - $x}]
}

# A clock net over the slew or capacitance limit on its extracted wire: its driver takes the smallest larger
# size of its own kind, of drive 8 at most (the clock cells that the kit update keeps), that meets the limit
# less the margin and fits where the driver stands, so that no other cell moves and only this net is routed
# again. Where no size does, the net is split (post_route::split_clock_net), and it is logged with its
# driver, load and extent either way. Returns 1 where the driver was resized.
proc post_route::repair_clock_net {name net limit sta_net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    log "$name: clock net [$net getName] has no driver, left"
    return 0
  }
  set inst [$driver getInst]
  set before [[$inst getMaster] getName]
  set room [room_right $inst]
  set start_slew [worst_slew $sta_net]
  set best $before
  set best_slew $start_slew
  set passed 0
  foreach master [larger_sizes $before] {
    if {![regexp {_(\d+)$} $master -> drive] || $drive > 8} {
      continue
    }
    if {[[[ord::get_db] findMaster $master] getWidth] > $room} {
      continue
    }
    reroute::swap $inst $master
    set slew [worst_slew $sta_net]
    if {[net_passes $sta_net $limit]} {
      set best $master
      set best_slew $slew
      set passed 1
      break
    }
    if {$slew < $best_slew} {
      set best $master
      set best_slew $slew
    }
  }
  reroute::swap $inst $best
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set extent [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set loads [expr {[$net getITermCount] - 1}]
  set split ""
  if {!$passed} {
    set split [split_clock_net $name $net $inst]
  }
  log [format "%s: clock net %s, driver %s %s to %s, %d loads over %.0f um (half-perimeter), worst slew %.3f to\
%.3f ns at the corners (%s)" $name [$net getName] [$inst getName] [regsub {^sky130_fd_sc_hd__} $before {}] \
    [regsub {^sky130_fd_sc_hd__} $best {}] $loads $extent $start_slew $best_slew \
    [expr {$passed ? "meets the limit" : ($split ne "" ? $split : ($best eq $before ? "left: no larger size of drive 8 or less fits in place, and no split" : "left over the limit, and no split"))}]]
  if {$split ne ""} {
    incr ::post_route::clock_splits
  }
  return [expr {$best ne $before}]
}

# The halfway point (dbu) of the way from a driver to its load. Where the straight line between them crosses
# a macro, which blocks met1 to met4, the wire runs round it, past the nearer of the macro's two ends across
# the line's main direction, and the halfway point is taken on that side, in the channel beside the macro.
# Taken on the straight line, it fell on the macro, and the nearest row could lie beside the driver or the
# load: on run 16, of five repeaters on nets from under u_ram1 to gates over it, two stood beside their
# driver and two beside their load, and those nets kept 0.51 to 0.58 ns of slew at ss.
proc post_route::halfway_round_macros {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    # 10 um clear of the macro's edge
    set clear [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {abs($y1 - $y0) >= abs($x1 - $x0)} {
      set west [expr {[$box xMin] - $clear}]
      set east [expr {[$box xMax] + $clear}]
      set x [expr {abs($x0 - $west) + abs($x1 - $west) <= abs($x0 - $east) + abs($x1 - $east) ? $west : $east}]
    } else {
      set south [expr {[$box yMin] - $clear}]
      set north [expr {[$box yMax] + $clear}]
      set y [expr {abs($y0 - $south) + abs($y1 - $south) <= abs($y0 - $north) + abs($y1 - $north) ? $south : $north}]
    }
    break
  }
  return [list $x $y]
}

# A clock net that no size of its driver brings under the limit is split, as a routed-database ECO whose new
# cells the legalization places: with two loads or more, a twin of the driver on the same input net, placed
# beside it, takes the loads of the cluster farther from it (two-means on the loads' places), so that no
# load gains a stage; with one load, a clkbuf_8 repeater halfway to it (post_route::halfway_round_macros).
# Diodes go with the nearest load.
# Returns a description of the change, or "" where none is made (a clock gate's net, or no clock buffer).
proc post_route::split_clock_net {name net inst} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
    return ""
  }
  set origin [location [$inst findITerm X]]
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes $iterm
    } else {
      lappend loads [list $iterm {*}[location $iterm]]
    }
  }
  if {[llength $loads] == 0} {
    return ""
  }
  set far {}
  if {[llength $loads] >= 2} {
    # two-means from the two loads farthest apart
    set seeds {}
    set widest -1
    foreach a $loads {
      foreach b $loads {
        set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
        if {$d > $widest} {
          set widest $d
          set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
        }
      }
    }
    for {set pass 0} {$pass < 8} {incr pass} {
      set groups {{} {}}
      foreach load $loads {
        set d0 [expr {abs([lindex $load 1] - [lindex $seeds 0 0]) + abs([lindex $load 2] - [lindex $seeds 0 1])}]
        set d1 [expr {abs([lindex $load 1] - [lindex $seeds 1 0]) + abs([lindex $load 2] - [lindex $seeds 1 1])}]
        set index [expr {$d0 <= $d1 ? 0 : 1}]
        lset groups $index [concat [lindex $groups $index] [list $load]]
      }
      set seeds [lmap group $groups {
        set n [llength $group]
        list [expr {[tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 1}]] / max($n, 1)}] \
          [expr {[tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 2}]] / max($n, 1)}]
      }]
    }
    set distances [lmap seed $seeds {expr {abs([lindex $seed 0] - [lindex $origin 0]) + abs([lindex $seed 1] - [lindex $origin 1])}}]
    set far [lindex $groups [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]]
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
      return ""
    }
    set new_master $master
    lassign [$inst getLocation] x y
    set kind twin
  } else {
    set far $loads
    set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set dbu [$block getDbUnitsPerMicron]
    lassign [halfway_round_macros $origin [lrange [lindex $far 0] 1 2]] hx hy
    lassign [free_point [expr {$hx / $dbu}] [expr {$hy / $dbu}]] fx fy
    set x [expr {round($fx * $dbu)}]
    set y [expr {round($fy * $dbu) - [$new_master getHeight] / 2}]
    set kind repeater
  }
  set base [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock_$kind
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL"} {
    incr index
  }
  set cell [odb::dbInst_create $block $new_master ${base}_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${base}_${index}_net]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  if {$kind eq "twin"} {
    [$cell findITerm A] connect [[$inst findITerm A] getNet]
  } else {
    [$cell findITerm A] connect $net
  }
  set far_iterms [lmap load $far {lindex $load 0}]
  set moved_diodes 0
  foreach diode $diodes {
    lassign [location $diode] dx dy
    set nearest [lindex [lsort -real -index 0 [lmap load $loads {
      list [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}] [lindex $load 0]
    }]] 0 1]
    if {$nearest in $far_iterms} {
      lappend far_iterms $diode
      incr moved_diodes
    }
  }
  foreach iterm $far_iterms {
    reconnect $iterm $output
  }
  lappend ::post_route::edited [$net getName] [$output getName] [[[$inst findITerm A] getNet] getName]
  return "split: [regsub {^sky130_fd_sc_hd__} [$new_master getName] {}] $kind [$cell getName] takes [llength $far] of\
    [llength $loads] loads and $moved_diodes diodes"
}

# Each net over a limit gets the smallest larger driver that meets the limit, less the margin, on its
# extracted wire. Where none does, it keeps the largest and a buffer takes the loads of the far half, placed
# halfway to them. The diodes nearest to those loads go with them, or the old net would still run to the far
# end. Diodes are moved, not removed: the antenna repair stopped on a removed one (a crash in setDiodeLoc).
proc post_route::repair_electrical {name {kinds {clock signal}}} {
  variable electrical_buffer
  set nets [electrical_nets $name]
  set block [ord::get_db_block]
  set sized 0
  set buffered 0
  set skipped 0
  set moved_diodes 0
  set clock_sized 0
  set ::post_route::clock_splits 0
  dict for {net_name item} $nets {
    lassign $item limit sta_net
    set net [$block findNet $net_name]
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    if {$kind ni $kinds} {
      continue
    }
    if {$kind eq "clock"} {
      set splits $::post_route::clock_splits
      if {[repair_clock_net $name $net $limit $sta_net]} {
        incr clock_sized
      } elseif {$::post_route::clock_splits == $splits} {
        incr skipped
      }
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set before [[$inst getMaster] getName]
      set passed 0
      foreach master [larger_sizes $before] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {[net_passes $sta_net $limit]} {
          set passed 1
          break
        }
      }
      if {[[$inst getMaster] getName] ne $before} {
        incr sized
        log "$name: $net_name driver [$inst getName] $before to [[$inst getMaster] getName]\
          ([expr {$passed ? "meets" : "misses"}] the slew limit on the extracted wire)"
      }
      if {$passed} {
        continue
      }
      set origin [box_centre [$inst getBBox]]
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set origin [box_centre [$bterm getBBox]]
    }

    # buffer halfway to the far loads
    lassign $origin x0 y0
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        lappend diodes $inst
        continue
      }
      lassign [box_centre [$inst getBBox]] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {$driver eq ""} {
        continue
      }
      lassign [box_centre [$bterm getBBox]] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $bterm]
    }
    if {[llength $loads] == 0} {
      incr skipped
      continue
    }
    set farthest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      if {[lindex $load 0] >= $farthest / 2.0} {
        lappend far [lindex $load 3]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
    }
    set count [llength $far]
    lassign [free_point [expr {($x0 + $sum_x / $count) / 2.0}] [expr {($y0 + $sum_y / $count) / 2.0}]] x y
    set far_diodes {}
    foreach inst $diodes {
      lassign [box_centre [$inst getBBox]] dx dy
      set nearest [lindex [lsort -real -index 0 [lmap load $loads {
        list [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}] [lindex $load 3]
      }]] 0 1]
      if {$nearest in $far} {
        lappend far_diodes [$inst findITerm DIODE]
      }
    }
    set far_pins {}
    foreach object $far {
      if {[string match *dbBTerm* $object]} {
        lappend far_pins [get_ports [$object getName]]
      } else {
        lappend far_pins [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
      }
    }
    # Without names of its own, insert_buffer crashed in naming the buffer of a net to an output port.
    insert_buffer -net $sta_net -load_pins $far_pins -buffer_cell [lindex [get_lib_cells */$electrical_buffer] 0] \
      -location [list $x $y] -buffer_name ${name}_slew_buffer -net_name ${name}_slew_net
    set far_net [[lindex $far 0] getNet]
    foreach iterm $far_diodes {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend ::post_route::edited $net_name [$far_net getName]
    incr buffered
    incr moved_diodes [llength $far_diodes]
    log [format "%s: %s buffered at (%.1f, %.1f) um for %d of its loads and %d diodes" $name $net_name $x $y \
      $count [llength $far_diodes]]
  }
  log "$name: [dict size $nets] nets with pins over the slew or capacitance limit ([join $kinds { and }] nets\
    repaired): $sized drivers sized,\
    $buffered nets buffered, $moved_diodes diodes moved with their loads, $clock_sized clock drivers sized in\
    place, $::post_route::clock_splits clock nets split, $skipped clock or driverless nets left"
}

# The targets that a round's figures miss: skew over 0.45 ns at a corner, a hold or setup miss at a corner,
# clock-pin slew over the target at tt, slew, capacitance and antenna misses, and router violations.
proc post_route::misses {figures} {
  set misses 0
  foreach corner {ss tt ff} {
    incr misses [expr {[dict get $figures $corner skew] > 0.45}]
    incr misses [expr {[dict get $figures $corner hold] < 0.0}]
    incr misses [expr {[dict get $figures $corner setup] < 0.0}]
  }
  incr misses [expr {[dict get $figures tt over] > 0}]
  foreach figure {slew_pins capacitance_pins antennas router_violations} {
    incr misses [expr {[dict get $figures $figure] > 0}]
  }
  return $misses
}

# Figures of a round's routed database, from its extraction, which is made here unless an earlier process
# made it. The number of targets that the round misses is written to $out/ROUND.misses for the choice of
# the result.
proc post_route::figures {round} {
  variable out
  set name round$round
  if {[file exists $out/$name.slow.spef] && [file exists $out/$name.typical.spef] && [file exists $out/$name.fast.spef]} {
    read_parasitics $name
  } else {
    extract $name
  }
  # round 0 is the routed database that the stage starts from, with the report of its own route
  set ::reroute::drc_report [expr {$round > 0 ? "$out/$name.drc.rpt" : $::post_route::start_drc}]
  set figures [report [expr {$round > 0 ? "round $round" : "round 0 (routed)"}]]
  set channel [open $out/$name.misses w]
  puts $channel [misses $figures]
  close $channel
  return $figures
}

# The changes of one round on the routed database of the round before, whose extraction is loaded: the
# clock trim in the first round only, so that later rounds repair hold on the extracted arrivals of the
# trimmed tree, the electrical repair from the extracted wires, slew, capacitance, hold and setup repair,
# and legalization. The nets that changed lose their wires for the global and detailed routes that follow in
# processes of their own (flow/reroute.tcl).
proc post_route::edit {round figures} {
  variable trim_skew
  variable trim_slew
  set ::reroute::out $::post_route::out
  set ::reroute::banned $::post_route::dont_use
  set ::reroute::max_displacement $::post_route::max_displacement
  reroute::record
  set ::post_route::edited {}
  set over 0
  foreach corner {ss tt ff} {
    incr over [expr {[dict get $figures $corner skew] > $trim_skew}]
  }
  incr over [expr {[lindex [dict get $figures tt slew] 0] > $trim_slew}]
  if {$::post_route::clock_edits && $round == 1 && $over > 0} {
    # Clock nets are repaired before the trim reads its arrivals, so that it balances the tree as repaired:
    # on run 14 a split after the trim took 0.47 ns more from a tap whose pads the trim had already removed
    # (u_ram_ant1's port 1 input registers 0.41 ns early at ss, skew 0.571 ns). The nets that a split
    # changed keep their extracted wires in the timer, as they were before the split, until the estimate
    # replaces them: they take the placement estimate, and every other net its extraction again.
    # Signal nets are repaired in the same pass, on the extraction alone: insert_buffer stops on EST-0104
    # once the estimate has been read over it and the trim has made its edits (run 16).
    repair_electrical round$round {clock signal}
    if {[llength $::post_route::edited] > 0} {
      estimate_parasitics -placement
      read_parasitics round[expr {$round - 1}] $::post_route::edited
    }
    trim_clock
    set kinds {}
  } else {
    if {$round == 1} {
      log "round 1: no trim, since skew is within $trim_skew ns at every corner and clock-pin slew within $trim_slew ns at tt"
    }
    set kinds {clock signal}
  }

  # The placement estimate comes after the edits and the electrical repair, since the repair stops on
  # EST-0104 after edits made over an estimate, and the nets that they changed are left out of the
  # extraction read over it.
  if {[llength $kinds] > 0} {
    repair_electrical round$round $kinds
  }
  estimate_parasitics -placement
  read_parasitics round[expr {$round - 1}] $::post_route::edited
  repair

  # Where placed cells stay, a resized cell that has no room where it stands takes back its size, so the
  # repair goes on with new buffers only (on run 07's ECO, 60 of 66 resized cells had no room).
  reroute::place {
    repair_timing -setup -setup_margin $::post_route::setup_margin -repair_tns 100 -sequence clone,split \
      -skip_buffer_removal
    repair_timing -hold -hold_margin $::post_route::hold_margin -skip_buffer_removal -sequence buffer
  }
  set nets [reroute::release]
  log "round $round: [llength $::reroute::moved] placed cells moved, $nets nets to route again ([elapsed] s)"
}

# The result is the round that misses the fewest targets, the later one of equals. Returns its number.
proc post_route::best {rounds} {
  variable out
  set best 0
  set fewest ""
  for {set round 0} {$round <= $rounds} {incr round} {
    if {![file exists $out/round$round.misses]} {
      continue
    }
    set channel [open $out/round$round.misses r]
    set count [string trim [read $channel]]
    close $channel
    if {$fewest eq "" || $count <= $fewest} {
      set best $round
      set fewest $count
    }
  }
  log "the result is round $best, which misses $fewest targets"
  return $best
}
