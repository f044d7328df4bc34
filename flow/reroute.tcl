# changes on a routed database, with every other net keeping its wires
# The changes, the global route and the detailed route run in processes of their own (flow/reroute_run.tcl),
# because run 09's ECO stopped in the router's pin access (a segmentation fault) in a process that had
# already routed once.

namespace eval reroute {
  variable out .
  variable route_args {}
  variable start_cells {}
  variable start_nets {}
  variable reference {}
  variable fitted {}
  variable banned {}
  variable drc_report ""
  # prefix of the lists of moved cells and rerouted nets in $out
  variable tag ""
  # Bound in microns on how far legalization moves a placed cell to make room for new and resized cells.
  # At 0 every cell that was placed at reroute::record stays where it stands, and a resized cell without room
  # takes back its size.
  variable max_displacement 0
  variable moved {}
}

proc reroute::block {} {
  return [ord::get_db_block]
}

proc reroute::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Every cell's master, origin and orientation, and every net's pins. The reference of each cell, the master that it falls
# back to when a larger size does not fit where it stands, is the one it has now, unless set_reference
# gives another.
proc reroute::record {} {
  variable start_cells
  variable start_nets
  variable reference
  variable fitted
  set start_cells [dict create]
  set reference [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    dict set start_cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    dict set reference [$inst getName] $master
  }
  set start_nets [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set start_nets [$net getName] [net_signature $net]
    }
  }
  set fitted [dict create]
}

# A cell back at its origin takes its orientation too: the legalizer mirrors a cell that it moves to a row of
# the other orientation, and a cell set back to its origin alone kept the mirror. On a trial on run 13's
# routed database a failed legalization left 264 cells mirrored at their origins, whose kept wires then
# missed their pins, and the detailed route stopped on DRT-0206 (checkConnectivity) on 26 nets.
proc reroute::restore_place {inst} {
  lassign [dict get $::reroute::start_cells [$inst getName]] - location orient
  $inst setLocation {*}$location
  $inst setOrient $orient
}

# Whether a cell that was there at reroute::record stands elsewhere or in another orientation.
proc reroute::displaced {inst} {
  lassign [dict get $::reroute::start_cells [$inst getName]] - location orient
  return [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
}

proc reroute::set_reference {masters} {
  set ::reroute::reference $masters
}

proc reroute::is_allowed {cell} {
  foreach pattern $::reroute::banned {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

# A held cell (the ECO holds its clock buffers against the repairs) is released for the moment of its resize.
proc reroute::swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# SRAM port gates
# The gate of a macro clock pin (u_port0_gate and u_port1_gate of each SRAM wrapper, and any clone) keeps a
# drive of 2 or more: an sdlclkp_1 gives 126 to 177 ps of slew at tt on the pin's 12 to 17 fF, against the
# 130 ps target. Setup repair may size a gate down as a load of its enable net, so a gate below drive 2 is
# set back to sdlclkp_2 after each repair.
proc reroute::sram_port_gate {inst} {
  regexp {(^|/)u_port[01]_gate/} [$inst getName]
}

proc reroute::keep_sram_port_gates {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[regexp {__sdlclkp_1$} [[$inst getMaster] getName]] && [sram_port_gate $inst]} {
      swap $inst sky130_fd_sc_hd__sdlclkp_2
      incr count
    }
  }
  if {$count > 0} {
    puts "reroute: $count SRAM port gates set back from sdlclkp_1 to sdlclkp_2"
  }
}

# Resized cells in place
# A cell that was there at reroute::record keeps its origin, so a larger size must end before the next such
# cell in its row and the row's end. Where the repair's size does not fit, the cell takes the largest size of
# the same kind that does, or else its reference size.
proc reroute::fit_resized {} {
  variable start_cells
  variable reference
  variable fitted
  set row_ends [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set edges [dict create]
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      lassign [$inst getLocation] x y
      set padding [expr {[regexp {__conb_1$} [[$inst getMaster] getName]] ? 460 : 0}]
      dict lappend edges $y [expr {$x - $padding}]
    }
  }
  dict for {y xs} $edges {
    dict set edges $y [lsort -integer $xs]
  }
  set kept 0
  set smaller 0
  set restored 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    # a cell that was fitted is checked again once a later repair has resized it again
    if {![dict exists $reference $name] || ([dict exists $fitted $name]
        && [dict get $fitted $name] eq [[$inst getMaster] getName])} {
      continue
    }
    set before [dict get $reference $name]
    set chosen [[$inst getMaster] getName]
    if {$chosen eq $before} {
      continue
    }
    lassign [$inst getLocation] x y
    set limit $x
    foreach span [dict get $row_ends $y] {
      lassign $span low high
      if {$low <= $x && $x < $high} {
        set limit $high
      }
    }
    foreach edge [dict get $edges $y] {
      if {$edge > $x} {
        set limit [expr {min($limit, $edge)}]
        break
      }
    }
    set room [expr {$limit - $x}]
    set choice ""
    if {[[$inst getMaster] getWidth] <= $room} {
      set choice $chosen
      incr kept
    } elseif {[regexp {^(.*)_(\d+)$} $chosen -> kind drive]} {
      set best 0
      if {[regexp {^(.*)_(\d+)$} $before -> before_kind before_drive] && $before_kind eq $kind} {
        set best $before_drive
      }
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          if {[regexp "^${kind}_(\\d+)\$" [$master getName] -> size] && $size < $drive && $size > $best
              && [$master getWidth] <= $room && [is_allowed [$master getName]]} {
            set best $size
            set choice [$master getName]
          }
        }
      }
      if {$choice ne ""} {
        incr smaller
      }
    }
    if {$choice eq ""} {
      set choice $before
      incr restored
    }
    if {$choice ne $chosen} {
      swap $inst $choice
    }
    dict set fitted $name [[$inst getMaster] getName]
  }
  puts "reroute: resized cells: $kept fit in place, $smaller take a smaller size, $restored their reference size"
}

# legalization of new cells only
proc reroute::legalize {} {
  variable reference
  variable fitted
  set held {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [$inst getPlacementStatus] eq "PLACED"
        && ([dict get $reference $name] eq [[$inst getMaster] getName]
          || ([dict exists $fitted $name] && [dict get $fitted $name] eq [[$inst getMaster] getName]))} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# A resized cell that found no room where it stood takes back its reference size and place, so that no cell
# that was there at reroute::record moves.
proc reroute::restore_moved {} {
  variable start_cells
  variable reference
  set restored 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict exists $start_cells $name] && [displaced $inst]} {
      swap $inst [dict get $reference $name]
      restore_place $inst
      incr restored
    }
  }
  return $restored
}

# Legalization that moves placed cells within max_displacement. The clock tree's buffers, gates and pads
# that were placed at reroute::record are held, so that the arrivals that the trim set stay; registers and
# data cells may move. Returns 0, with
# every placed cell back where it stood, where some cell finds no place within the bound.
proc reroute::legalize_moving {} {
  variable max_displacement
  variable start_cells
  set held {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"
          && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  # A cell that finds no place within the bound (DPL-0035) takes back its size and place where it had them
  # at reroute::record, and the legalization runs again, so that one such cell does not undo every other
  # move and resize (run 09's ECO: one long-wire buffer, wire4430, sent 44 resized cells back). Up to six
  # attempts: a trial on run 13's routed database with clock repeaters above u_ram_ant1 found a cell without
  # a place in each of three attempts, and its failure sent 278 resized cells back.
  variable reference
  set dbu [[block] getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement $max_displacement} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set names [regexp -all -inline {DPL-0035\]\s+(\S+)} $text]
    set restored 0
    foreach {line name} $names {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set origin [expr {[dict exists $start_cells $name] ? "placed before" : "new"}]
      puts [format "reroute: not placed within %g um: %s %s at (%.2f, %.2f) um, %s" $max_displacement $name \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $origin]
      if {[dict exists $start_cells $name]} {
        swap $inst [dict get $reference $name]
        restore_place $inst
        incr restored
      }
    }
    puts "reroute: legalization attempt $attempt: [expr {[llength $names] / 2}] cells not placed,\
      $restored of them back to their size and place"
    if {$restored == 0} {
      break
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "reroute: legalization within $max_displacement um failed ($message), so no placed cell moves"
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {[dict exists $start_cells $name]} {
        restore_place $inst
      }
    }
    return 0
  }
  set moved 0
  set largest 0.0
  set total 0.0
  set dbu [[block] getDbUnitsPerMicron]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [lindex [dict get $start_cells $name] 1] x0 y0
    lassign [$inst getLocation] x y
    if {[displaced $inst]} {
      set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
      set largest [expr {max($largest, $distance)}]
      set total [expr {$total + $distance}]
      incr moved
    }
  }
  puts [format "reroute: legalization within %g um moved %d placed cells, %.2f um at most, %.2f um on average" \
    $max_displacement $moved $largest [expr {$moved > 0 ? $total / $moved : 0.0}]]
  return 1
}

# Legalizes new and resized cells. Above a max_displacement of 0 the neighbours make room and every resized
# cell keeps its size. At 0, or where that legalization fails, no other cell moves, and repair is a script
# that the caller runs between passes (more repair with new cells only), or empty.
proc reroute::place {{repair {}}} {
  keep_sram_port_gates
  if {$::reroute::max_displacement > 0 && [legalize_moving]} {
    check_placement -verbose
    return
  }
  fit_resized
  legalize
  for {set pass 1} {[set restored [restore_moved]] > 0 || $pass == 1} {incr pass} {
    puts "reroute: legalization pass $pass: $restored resized cells took back their size and place"
    if {$pass > 3} {
      error "cells still move after $pass legalization passes"
    }
    if {$pass < 3 && $repair ne {}} {
      uplevel #0 $repair
      keep_sram_port_gates
    }
    fit_resized
    legalize
  }
  check_placement -verbose
}

proc reroute::routed_nets {name} {
  set routed 0
  set open 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    } else {
      incr open
    }
  }
  puts "reroute: $name: $routed nets with wires, $open without"
  return $open
}

# A kept net reaches a met1 pin anywhere along it. Where it does so in another routing cell than the pin's
# access points, the router stops with DRT-1231 once a routing window holds only that end of the pin, so
# such nets are routed again too.
proc reroute::met1_pins {} {
  set met1 [[[ord::get_db] getTech] findLayer met1]
  set pins [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $met1} {
              dict set pins [$master getName] [$mterm getName] 1
            }
          }
        }
      }
    }
  }
  return $pins
}

proc reroute::wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

proc reroute::access_point {inst point} {
  lassign [$inst getLocation] x0 y0
  lassign $point x y
  set master [$inst getMaster]
  switch [$inst getOrient] {
    MX {set y [expr {[$master getHeight] - $y}]}
    MY {set x [expr {[$master getWidth] - $x}]}
    R180 {
      set x [expr {[$master getWidth] - $x}]
      set y [expr {[$master getHeight] - $y}]
    }
  }
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
}

proc reroute::split_pin_nets {} {
  set grid [[block] getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set pins [met1_pins]
  set found [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![dict exists $pins $master [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net isSpecial]
          || [$net getWire] eq "NULL" || [dict exists $found [$net getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x0 / $step == $x1 / $step && $y0 / $step == $y1 / $step} {
        continue
      }
      set cells {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [access_point $inst [$ap getPoint]] x y
        lappend cells [list [expr {$x / $step}] [expr {$y / $step}]]
      }
      foreach point [wire_points [$net getWire]] {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
            && [list [expr {$x / $step}] [expr {$y / $step}]] ni $cells} {
          dict set found [$net getName] $net
          break
        }
      }
    }
  }
  return $found
}

# The detailed router refuses guides that the global router marked as overflowing (DRT-0352), so those
# guides are written again without the mark, and the detailed router resolves the overflow.
proc reroute::clear_congested_guides {} {
  set nets 0
  foreach net [[block] getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} {
        set congested 1
        break
      }
    }
    if {!$congested} {
      continue
    }
    set saved {}
    foreach guide $guides {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] \
        [$guide isJumper]]
    }
    $net clearGuides
    foreach item $saved {
      lassign $item layer via_layer box terminal jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $terminal
      $guide setIsJumper $jumper
    }
    incr nets
  }
  puts "reroute: $nets nets had guides marked as overflowing"
}

# detailed route
# The router keeps every net that still has its wires and routes the others. It stops with DRT-1231 on a
# pin of a kept net whose wire reaches the pin inside one routing window while its access points lie in
# the next. That net then loses its wires too, and the route runs again.
proc reroute::route_detailed {arguments} {
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[[block] findITerm $pin] getNet]
      puts "reroute: no access point on $pin, the wires of [$net getName] are removed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "reroute: detailed route attempt $attempt stopped on DRT-1231"
  }
  error "the detailed route still fails after $attempt attempts"
}

# Antennas of the nets that were routed again.
# Antenna violations over all nets, so that a net that an earlier route left over the rule is repaired too.
proc reroute::antenna_nets {} {
  utl::suppress_message ANT 2
  set nets [check_antennas]
  utl::unsuppress_message ANT 2
  return $nets
}

proc reroute::router_violations {} {
  set file $::reroute::drc_report
  if {![file exists $file]} {
    error "the detailed router wrote no report $file"
  }
  set markers 0
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $channel
  return $markers
}

# Removes the wires of every net whose pins changed or moved since reroute::record, and lists the moved or
# removed cells in $out/${tag}moved_cells.txt and those nets in $out/${tag}rerouted_nets.txt. Returns the
# number of nets.
proc reroute::release {} {
  variable start_cells
  variable start_nets
  variable out
  set block [block]
  set changed_cells {}
  set moved_cells {}
  set added 0
  set resized 0
  set released [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      set cell [lindex [dict get $start_cells $name] 0]
      incr resized [expr {$cell ne [[$inst getMaster] getName]}]
      if {[displaced $inst]} {
        lappend moved_cells $name
      } elseif {$cell eq [[$inst getMaster] getName]} {
        continue
      }
    } else {
      incr added
    }
    lappend changed_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set released [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net])} {
      dict set released $name $net
    }
  }
  set removed_cells {}
  foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed_cells $name
    }
  }
  dict for {name net} $released {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set ::reroute::moved $moved_cells
  puts "reroute: [llength $changed_cells] new or changed cells ($added added, $resized resized),\
    [llength $moved_cells] cells moved, [llength $removed_cells] removed, [dict size $released] nets to route again"
  set channel [open $out/${::reroute::tag}moved_cells.txt w]
  puts $channel [join [lsort [concat $moved_cells $removed_cells]] \n]
  close $channel
  set channel [open $out/${::reroute::tag}rerouted_nets.txt w]
  puts $channel [join [lsort [dict keys $released]] \n]
  close $channel
  return [dict size $released]
}

# Nets with guides on met1 or met2 more than a routing cell inside an SRAM, which end in shorts with its
# blockages: only those without wires, or all of them. Run 09's second round had 16 such nets, guided around
# the wires that its incremental global route still counted.
proc reroute::macro_guides {all} {
  set depth [expr {round(6.9 * [[block] getDbUnitsPerMicron])}]
  set inside {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend inside [list [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
        [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
    }
  }
  set crossing {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || (!$all && [$net getWire] ne "NULL")} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {met1 met2}} {
        continue
      }
      set box [$guide getBox]
      foreach area $inside {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend crossing [$net getName]
          break
        }
      }
      if {[lindex $crossing end] eq [$net getName]} {
        break
      }
    }
  }
  return $crossing
}

# Global route of the whole placement, so that every net's guides follow its pins as they are now. The
# global router removes the detailed wires of the nets that it routes, so the kept wires are taken off their
# nets for the route and put back after it; the detailed router then keeps them and routes the nets without
# wires. As in the flow, no timing-critical nets are routed first (flow/config.mk).
proc reroute::global {} {
  set detached {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      $wire detach
      lappend detached $wire $net
    }
  }
  global_route -congestion_iterations 30 -critical_nets_percentage 0 -allow_congestion -verbose
  foreach {wire net} $detached {
    $wire attach $net
  }
  routed_nets "after global routing"

  set crossing [macro_guides 0]
  puts "reroute: [llength $crossing] nets to route have met1 or met2 guides inside an SRAM\
    [lrange $crossing 0 9]"
}

# Detailed route of the nets without wires, with the antenna rounds after it. The router's report is
# $drc_report.
proc reroute::detail {} {
  # Pin access is found once for every cell, because new neighbours can block the access points that the
  # kept wires used.
  pin_access
  set split_nets [split_pin_nets]
  dict for {name net} $split_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: [dict size $split_nets] kept nets reach a met1 pin away from its access points and are\
    routed again"
  set channel [open $::reroute::out/${::reroute::tag}rerouted_nets.txt a]
  puts $channel [join [lsort [dict keys $split_nets]] \n]
  close $channel
  routed_nets "before detailed routing"

  set arguments [list -no_pin_access -output_drc $::reroute::drc_report -verbose 1 {*}$::reroute::route_args]
  clear_congested_guides
  route_detailed $arguments

  # The antenna repair places its diodes itself and removes the wires of the nets that it repairs. The
  # diodes' pins need the pin access of a full route.
  set arguments [lsearch -all -inline -not -exact $arguments -no_pin_access]
  # The repair keeps 30% below the rule, as the flow's after global routing does: run 08's detailed route
  # left one reset net over it after three rounds of one diode each. A round that leaves as many nets over
  # the rule as before ends the repair.
  set previous 0
  for {set round 1} {$round <= 3 && [set faults [antenna_nets]] > 0} {incr round} {
    if {$round > 1 && $faults >= $previous} {
      puts "reroute: antenna round $round: $faults nets still break an antenna rule, no further round"
      break
    }
    puts "reroute: antenna round $round: $faults nets break an antenna rule"
    repair_antennas -ratio_margin 30
    clear_congested_guides
    route_detailed $arguments
    set previous $faults
  }
  set open [routed_nets "after detailed routing"]
  if {$open > 0} {
    error "$open nets have no wires after the detailed route"
  }
  puts "reroute: [router_violations] router violations after the detailed route"
}
