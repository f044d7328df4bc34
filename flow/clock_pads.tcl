global block dbu clock_domain clock_leaves tap_sinks stage_delay chains latest pad_master pad_parasitics

# Procedures of the core clock's pads, shared by the tree step (flow/cts_post.tcl) and the balancing after
# global routing (flow/route_balance.tcl).
#
# Pads are chains of clkbuf_8, the kind of stage that the trunk is built of, so that a pad's delay scales
# with the trunk's between corners. A chain's stage delay is measured at the slow corner after each round.
# Parasitics are estimated from placement in the tree step and from the global routes after routing
# (::pad_parasitics).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_master sky130_fd_sc_hd__clkbuf_8
if {![info exists pad_parasitics]} {
  set pad_parasitics -placement
}
set stage_delay [dict create $pad_master 0.19]
set chains {}

proc estimate {} {
  if {$::pad_parasitics eq "-global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock buffers, and the delay cells that the post-route trim puts at the end of a chain
proc is_clock_buffer {inst} {
  return [regexp {__clk(buf|dlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}

# Walks core_clk from its port. Each clock buffer's net gets its domain (the clock gate above it, or
# "free") in clock_domain, and each net that drives registers only is a leaf, in clock_leaves.
proc walk_core_clock {} {
  global block clock_domain clock_leaves
  set clock_domain {}
  set clock_leaves {}
  set pending [list [list [[$block findBTerm core_clk] getNet] free]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net domain
    if {$net eq "NULL"} {
      continue
    }
    dict set clock_domain $net $domain
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        incr buffers
        lappend pending [list [[output_of $inst] getNet] $domain]
      } elseif {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
        incr buffers
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[is_clock_sink $iterm 0]} {
        incr registers
      }
    }
    if {$buffers == 0 && $registers > 0} {
      dict set clock_leaves $net [location [output_of [[$net getFirstOutput] getInst]]]
    }
  }
}

# The leaf net of a domain whose driver is nearest to a point.
proc nearest_leaf {point domain} {
  global clock_domain clock_leaves
  lassign $point x y
  set best NULL
  set best_distance 0
  dict for {net driver} $clock_leaves {
    if {[dict get $clock_domain $net] ne $domain} {
      continue
    }
    set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}


# A clock sink: a register's clock pin (USE CLOCK in the cell's LEF), and with macros an SRAM's clock pin.
# An antenna diode or any other input on a clock net is none. Run 13's routed database had diodes on branch
# nets that were counted as sinks, so the post-route trim padded groups of diodes only: 73 pads that drove
# nothing but diodes, two of them clkbuf_1 at 0.769 and 0.616 ns of slew at ss.
proc is_clock_sink {iterm macros} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $macros
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# The registers below a net, and with macros the SRAM clock pins too.
proc sinks_below {net {macros 0}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[output_of $inst] getNet]
      } elseif {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[is_clock_sink $iterm $macros]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The middle of the range of latest arrivals at a tap's sinks.
proc tap_middle {tap} {
  set arrivals [lsort -real [lmap pin [dict get $::tap_sinks $tap] {arrival $pin}]]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

# The clock input of a buffer or a clock gate.
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# An instance with the twins that were split from it on its input net.
proc members {inst} {
  set found [list $inst]
  foreach iterm [[[clock_input $inst] getNet] getITerms] {
    set other [$iterm getInst]
    if {[string match "[$inst getName]_split*" [$other getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found $other
    }
  }
  return $found
}

# The instance that a twin was split from.
proc origin_of {inst} {
  return [[ord::get_db_block] findInst [regsub {(_split)+$} [$inst getName] {}]]
}


# The trunk buffer that drives the input of an instance, or NULL at the root.
proc trunk_parent {inst} {
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set parent [$driver getInst]
    if {[regexp {^clock_} [$parent getName]] && ![regexp {_pad_[0-9]+$} [$parent getName]]} {
      return $parent
    }
    set driver [[[$parent findITerm A] getNet] getFirstOutput]
  }
  return NULL
}

proc chain_delay {inst} {
  global chains
  if {![dict exists $chains $inst] || [llength [dict get $chains $inst]] == 0} {
    return 0.0
  }
  set chain [dict get $chains $inst]
  return [expr {[arrival [get_pins [[lindex $chain end] getName]/X]] - [arrival [get_pins [[lindex $chain 0] getName]/A]]}]
}

# Replaces the chain at an instance's input by one of about this delay. Without round_up the chain keeps
# below the delay.
proc stage_count {delay round_up} {
  set stage [dict get $::stage_delay $::pad_master]
  if {$round_up} {
    return [expr {int(round($delay / $stage))}]
  }
  return [expr {int(floor($delay / $stage))}]
}

proc remove_chain {key inputs} {
  global chains
  if {![dict exists $chains $key] || [llength [dict get $chains $key]] == 0} {
    return
  }
  set chain [dict get $chains $key]
  set input_net [[[lindex $chain 0] findITerm A] getNet]
  foreach iterm $inputs {
    $iterm disconnect
  }
  foreach pad $chain {
    set pad_net [[$pad findITerm X] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
  }
  foreach iterm $inputs {
    $iterm connect $input_net
  }
  dict set chains $key {}
}

# A chain of stages at a list of input pins, on the net that drives them now, placed at a point.
proc insert_chain {key inputs stages name x y} {
  global block chains
  set net [[lindex $inputs 0] getNet]
  foreach iterm $inputs {
    $iterm disconnect
  }
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_master] ${name}_pad_$stage]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_pad_${stage}_net]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    lappend chain $pad
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
  dict set chains $key $chain
}

proc build_chain {inst delay round_up} {
  set inputs [lmap member [members $inst] {clock_input $member}]
  remove_chain $inst $inputs
  insert_chain $inst $inputs [stage_count $delay $round_up] [$inst getName] {*}[$inst getLocation]
}

# One pass of padding: with shared_pads, the chains at trunk buffers are placed in the first round, and the
# target, the latest tap, is chosen again after them, since a chain can only delay. Every round rebuilds the
# chains at the taps.
proc pad_taps {rounds shared_pads} {
  global tap_sinks chains stage_delay latest
  for {set round 0} {$round < $rounds} {incr round} {
    set middles {}
    foreach tap [dict keys $tap_sinks] {
      dict set middles $tap [tap_middle $tap]
    }
    # The target is the latest tap without its own chain, chosen again at the start of each call, so that
    # a tap that became later since the last call is balanced too, and no chain is longer than needed.
    if {$round == 0 || ($round <= 1 && $shared_pads) || ![info exists latest] || ![dict exists $middles $latest]} {
      set bases {}
      dict for {tap middle} $middles {
        lappend bases $tap [expr {$middle - [chain_delay $tap]}]
      }
      set latest [lindex [lsort -real -stride 2 -index 1 $bases] end-1]
    }
    set target [expr {[dict get $middles $latest] - [chain_delay $latest]}]
    set errors [lmap middle [dict values $middles] {expr {$target - $middle}}]
    puts [format "clock tree: pad round %d, latest tap middle %.3f ns, others from %.3f ns earlier to %.3f ns later" \
      $round $target [tcl::mathfunc::max {*}$errors] [expr {-[tcl::mathfunc::min {*}$errors]}]]
    if {$round == $rounds - 1} {
      break
    }

    if {$round == 0 && $shared_pads} {
      # shared delay, from the root down
      set shared {}
      dict for {tap middle} $middles {
        set need [expr {$target - $middle}]
        set node [trunk_parent $tap]
        while {$node ne "NULL"} {
          set node [origin_of $node]
          if {![dict exists $shared $node] || $need < [dict get $shared $node]} {
            dict set shared $node $need
          }
          set node [trunk_parent $node]
        }
      }
      dict for {node need} $shared {
        set parent [trunk_parent $node]
        set above [expr {$parent eq "NULL" ? 0.0 : [dict get $shared [origin_of $parent]]}]
        if {$need - $above > 0.3} {
          build_chain $node [expr {$need - $above - 0.1}] 0
        }
      }
      estimate
      dict for {tap middle} $middles {
        dict set middles $tap [tap_middle $tap]
      }
      set errors [lmap middle [dict values $middles] {expr {$target - $middle}}]
      puts [format "clock tree: shared pads placed, earliest tap %.3f ns early" [tcl::mathfunc::max {*}$errors]]
    }

    # tap chains
    dict for {tap middle} $middles {
      set need [expr {$target - $middle + [chain_delay $tap]}]
      if {abs($target - $middle) > 0.02} {
        build_chain $tap $need 1
      }
    }
    estimate

    # measured stage delays
    foreach master [dict keys $stage_delay] {
      set delays {}
      dict for {inst chain} $chains {
        foreach pad $chain {
          if {[[$pad getMaster] getName] eq $master} {
            lappend delays [expr {[arrival [get_pins [$pad getName]/X]] - [arrival [get_pins [$pad getName]/A]]}]
          }
        }
      }
      if {[llength $delays] > 0} {
        dict set stage_delay $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
      }
    }
  }
  return $target
}


# SRAM clock pins
# The tree builder gives each SRAM clock pin a branch of its own beside the registers of its tap, and it
# arrives earlier than they do. A chain at the pin delays it to the taps' latency.
proc pin_chain {iterm delay} {
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  remove_chain $key [list $iterm]
  set name clock_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  insert_chain $key [list $iterm] [stage_count $delay 1] $name {*}[location $iterm]
}


# The sinks below each tap and each clock gate, in tap_sinks. An SRAM port gate's sink is its macro's
# clock pin, so the gate is padded until that pin meets the taps.
proc collect_tap_sinks {} {
  global block tap_sinks
  set tap_sinks {}
  foreach inst [$block getInsts] {
    if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
      dict set tap_sinks $inst [sinks_below [[$inst findITerm GCLK] getNet] 1]
    } elseif {[regexp {^clock_tap_[0-9]+$} [$inst getName]]} {
      set sinks {}
      foreach member [members $inst] {
        lappend sinks {*}[sinks_below [[output_of $member] getNet]]
      }
      if {[llength $sinks] > 0} {
        dict set tap_sinks $inst $sinks
      }
    }
  }
}

# The SRAM clock pins on core_clk.
proc sram_clock_pins {} {
  global block clock_domain
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_domain [$iterm getNet]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The chains that an earlier step built, found again by name: the pads named after an instance, or after
# an SRAM clock pin, that drive its clock input in a row.
proc recover_chain {key iterm name} {
  global chains
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set prefix ${name}_pad_
    set driver_name [$driver getName]
    if {[string first $prefix $driver_name] != 0 ||
        ![regexp {^[0-9]+$} [string range $driver_name [string length $prefix] end]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  dict set chains $key $chain
}

proc recover_chains {pins} {
  global tap_sinks
  foreach inst [dict keys $tap_sinks] {
    recover_chain $inst [clock_input $inst] [$inst getName]
  }
  foreach iterm $pins {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    recover_chain $key $iterm clock_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  }
}

# Pads the SRAM clock pins to the target, in rounds.
proc pad_sram_pins {pins target rounds} {
  global chains
  for {set round 0} {$round < $rounds} {incr round} {
    set errors {}
    foreach iterm $pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set error [expr {$target - [arrival $pin]}]
      lappend errors $error
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$round < $rounds - 1 && abs($error) > 0.1} {
        set present [expr {[dict exists $chains $key] && [llength [dict get $chains $key]] > 0 ?
          [arrival $pin] - [arrival [get_pins [[lindex [dict get $chains $key] 0] getName]/A]] : 0.0}]
        pin_chain $iterm [expr {$error + $present}]
      }
    }
    puts [format "clock tree: SRAM pins round %d, from %.3f ns early to %.3f ns late" $round \
      [tcl::mathfunc::max {*}$errors] [expr {-[tcl::mathfunc::min {*}$errors]}]]
    estimate
  }
}
