# scan chains by location
# After global placement the scan flops of each clock are cut into chains of equal length and stitched in
# the order in which they lie: eight chains in core_clk (scan_in[0..7] to scan_out[0..7]) and one in port_clk
# (scan_in[8] to scan_out[8]). Each chain begins and ends at the flops nearest its ports. No chain leaves its
# clock, so no lockup latch is needed. A synchronizer's first stage is always followed in its chain by the
# stage that it feeds, so its output reaches nothing else, and no chain ends on it. The SRAMs and clock gates
# have no scan input and are not in the chains.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_chains $::env(SCAN_CORE_CHAINS)
set port_chains $::env(SCAN_PORT_CHAINS)

# the instance terminal or port that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The input port that a clock pin comes from, through buffers, inverters and clock gates. Roots are kept
# by net, since a clock net has thousands of pins.
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      set root [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)} $master]} {
      set current [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set current [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  set clock_roots($net) $root
  return $root
}

# The clock root of the flop or port that drives a net through buffers and inverters, "const" for a tie
# cell, and "" for logic.
proc source_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return "port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__conb} $master]} {
      return "const"
    }
    if {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return [clock_root [$inst findITerm CLK]]
    }
    return ""
  }
  return ""
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) clocks on a falling edge and would need a lockup latch"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core_clk port_clk}} {
    error "cannot trace the clock of [$inst getName] to core_clk or port_clk"
  }
  dict lappend domains $root $inst
}

# synchronizer first stages and what follows them
# A first stage takes a port, a tie cell or a flop of the other clock, and feeds one flop of its own clock.
set follower {}
set followed {}
foreach {root flops} $domains {
  foreach inst $flops {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
      continue
    }
    set origin [source_domain $d_net]
    if {$origin eq "" || $origin eq $root} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && !([$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "SCD")} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$next findITerm SCD] ne "NULL" && [clock_root [$next findITerm CLK]] eq $root} {
      dict set follower $inst $next
      dict set followed $next 1
    }
  }
}

# Each unit is a flop with the flops that must follow it, placed at its first flop.
proc units_of {flops follower followed} {
  set units {}
  foreach inst $flops {
    if {[dict exists $followed $inst]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lappend units $unit
  }
  return $units
}

proc unit_centre {unit which} {
  set box [[lindex $unit $which] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cuts the units, sorted from north to south, into strips of nearly equal flop counts, one for each chain.
# A chain then runs the length of the block and back, so that both of its ends lie near the west edge,
# where the scan ports are.
proc cut_strips {units count} {
  set keyed {}
  set total 0
  foreach unit $units {
    lappend keyed [list [lindex [unit_centre $unit 0] 1] $unit]
    incr total [llength $unit]
  }
  set strips {}
  set strip {}
  set taken 0
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    lappend strip [lindex $item 1]
    incr taken [llength [lindex $item 1]]
    if {$taken >= round(double([llength $strips] + 1) * $total / $count) && [llength $strips] < $count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  return $strips
}

# Order of one strip: the unit nearest the scan input first, the unit whose last flop is nearest the scan
# output last, and the others in an even number of passes of equal counts from north to south, west to
# east in even passes and back in odd ones. The pass count is the even number nearest to
# sqrt(units x height / (3 x width)), which balances the length of the passes against the zigzag inside
# each of them.
proc strip_order {units scan_in scan_out} {
  set first [lindex [lsort -integer -index 0 [lmap unit $units {list [distance [unit_centre $unit 0] $scan_in] $unit}]] 0 1]
  set rest [lsearch -all -inline -not -exact $units $first]
  if {[llength $rest] == 0} {
    return [list $first]
  }
  set last [lindex [lsort -integer -index 0 [lmap unit $rest {list [distance [unit_centre $unit end] $scan_out] $unit}]] 0 1]
  set rest [lsearch -all -inline -not -exact $rest $last]
  set ordered [list $first]
  if {[llength $rest] > 0} {
    set xs [lmap unit $rest {lindex [unit_centre $unit 0] 0}]
    set ys [lmap unit $rest {lindex [unit_centre $unit 0] 1}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set passes [expr {max(2, 2 * round(sqrt([llength $rest] * $height / (3.0 * $width)) / 2.0))}]
    set keyed [lsort -integer -decreasing -index 0 [lmap unit $rest {list [lindex [unit_centre $unit 0] 1] $unit}]]
    set count [llength $keyed]
    for {set pass 0} {$pass < $passes} {incr pass} {
      set band [lrange $keyed [expr {$pass * $count / $passes}] [expr {($pass + 1) * $count / $passes - 1}]]
      set along [lmap item $band {list [lindex [unit_centre [lindex $item 1] 0] 0] [lindex $item 1]}]
      foreach item [lsort -integer [expr {$pass % 2 ? "-decreasing" : "-increasing"}] -index 0 $along] {
        lappend ordered [lindex $item 1]
      }
    }
  }
  lappend ordered $last
  return $ordered
}

# Connects a port's load to a new net: the port itself, or the input of the buffer that drives it. A tie
# cell left without loads is removed.
proc drive_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set load $bterm
  set driver [driver_of $old]
  if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver] && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set old [$load getNet]
  }
  $load disconnect
  $load connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set remaining 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr remaining
      }
    }
    set tie [driver_of $old]
    if {$remaining == 0 && $tie ne "NULL" && [regexp {__conb} [[[$tie getInst] getMaster] getName]]} {
      set tie_inst [$tie getInst]
      set used 0
      foreach iterm [$tie_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old} {
          set used 1
        }
      }
      $tie disconnect
      odb::dbNet_destroy $old
      if {!$used} {
        odb::dbInst_destroy $tie_inst
      }
    }
  }
}

# stitch
set first_chain(core_clk) 0
set first_chain(port_clk) $core_chains
set chain_count(core_clk) $core_chains
set chain_count(port_clk) $port_chains
foreach root {core_clk port_clk} {
  set units [units_of [dict get $domains $root] $follower $followed]
  set index $first_chain($root)
  foreach strip [cut_strips $units $chain_count($root)] {
    set scan_in [pin_centre "scan_in\[$index\]"]
    set scan_out [pin_centre "scan_out\[$index\]"]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$previous getITerms] {
      if {[$iterm isInputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
        set previous [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set ordered [strip_order $strip $scan_in $scan_out]
    set length 0
    set wire 0
    set point $scan_in
    foreach unit $ordered {
      foreach inst $unit {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
        set centre [unit_centre [list $inst] 0]
        incr wire [distance $point $centre]
        set point $centre
        incr length
      }
    }
    incr wire [distance $point $scan_out]
    drive_output "scan_out\[$index\]" $previous
    puts [format "scan: chain %d in %s has %d flops, %.1f mm of wire estimated, first flop %.0f um from scan_in, last flop %.0f um from scan_out" \
      $index $root $length [expr {$wire / $dbu / 1000.0}] \
      [expr {[distance [unit_centre [lindex $ordered 0] 0] $scan_in] / $dbu}] \
      [expr {[distance [unit_centre [lindex $ordered end] end] $scan_out] / $dbu}]]
    incr index
  }
}
