read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]

# scan_in and scan_out nets through buffers and inverters of the flow's repair
proc buffer_kind {master} {
  if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|probec?_p)[a-z0-9]*_[0-9]+$} $master]} {
    return X
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return Y
  }
  return ""
}

# The scan inputs and scan outputs that a net reaches, each with the number of inversions on the way.
proc scan_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [buffer_kind [[$inst getMaster] getName]]
    if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
      lappend found [list flop $inst $inversions]
    } elseif {$kind ne "" && $pin eq "A"} {
      set next [[$inst findITerm $kind] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + ($kind eq "Y")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

proc centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set chains [open $::env(CHAINS_FILE) w]
set order [open $::env(CHAINS_ORDER) w]
set seen [dict create]
for {set index 0} {$index < 9} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inversions 0
  set length 0
  set point [centre [$block findBTerm "scan_in\[$index\]"]]
  set wire 0.0
  set first_distance 0.0
  while {1} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      error "chain $index: [llength $loads] scan loads after $length flops on net [$net getName]"
    }
    lassign [lindex $loads 0] kind object inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        error "chain $index ends on $object"
      }
      set last_distance [distance $point [centre [$block findBTerm $object]]]
      set wire [expr {$wire + $last_distance}]
      break
    }
    set step [distance $point [centre $object]]
    if {$length == 0} {
      set first_distance $step
    }
    set wire [expr {$wire + $step}]
    set point [centre $object]
    set name [$object getName]
    if {[dict exists $seen $name]} {
      error "chain $index: $name is also in chain [dict get $seen $name]"
    }
    dict set seen $name $index
    puts $order "$index $length $name"
    incr length
    set net [[$object findITerm Q] getNet]
  }
  puts $chains "$index $length [expr {$inversions % 2}]"
  puts [format "scan: chain %d has %d flops, %s, %.1f mm from flop to flop, first flop %.0f um from scan_in, last flop %.0f um from scan_out" \
    $index $length [expr {$inversions % 2 ? {inverted} : {not inverted}}] [expr {$wire / 1000.0}] $first_distance $last_distance]
}
close $chains
close $order

# every scan flop is in a chain
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      error "[$inst getName] is in no chain"
    }
  }
}
puts "scan: $flops scan flops, all in chains"
