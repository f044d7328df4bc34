global block clock_domain clock_leaves tap_sinks stage_delay chains latest pad_master pad_parasitics

# After the tree builder: registers that the builder hung on branch nets move to leaf nets, the taps are
# padded to one latency, drivers whose slew is too high are split, the pads are trimmed, and the SRAM clock
# pins are padded to the same latency. Timing is then repaired against the port budgets of the built tree.
# Pads are chains of clkbuf_8 (flow/clock_pads.tcl). They are set again on the global routes after global
# routing (flow/route_balance.tcl).
set pad_parasitics -placement
source flow/clock_pads.tcl

# The builder's fanout limit (flow/cts_trunk.tcl) is lifted again before anything else is buffered.
set_max_fanout 100000 [current_design]

walk_core_clock

# registers on branch nets onto the nearest leaf of their domain
set moved 0
dict for {net domain} $clock_domain {
  if {[dict exists $clock_leaves $net]} {
    continue
  }
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || [string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
      set branch 1
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {!$branch} {
    continue
  }
  foreach iterm $registers {
    set leaf [nearest_leaf [location $iterm] $domain]
    if {$leaf ne "NULL"} {
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
  }
}
puts "clock tree: $moved registers moved from branch nets to leaf nets"
estimate_parasitics -placement

# leaf buffers at their registers
# The tree builder's leaf clusters are not always compact (on run 12 one leaf buffer under u_ram_ant0's
# port 0 input gate drove 8 registers on both sides of the macro, 440 um apart), registers moved from branch
# nets join the nearest leaf, and legalization moves buffers away from their loads (another leaf buffer stood
# 300 um west of its 7 registers), which gave 303 ps of clock-pin slew at tt. Each leaf net of the tree
# builder whose registers spread over more than leaf_span_um, or whose load is over leaf_load_ff, is cut by
# k-means into clusters that fit, each under a twin of its buffer on the same input net; every leaf buffer
# then moves to the median of its registers. A clkbuf_8 drives 55 fF at about 0.19 ns of slew at ss and
# 0.11 ns at tt (its Liberty tables), and 120 um is the span of the staging gates' clusters.
source flow/clock_clusters.tcl
set leaf_span_um 120.0
set leaf_load_ff 55.0

proc um_of {value} {
  return [expr {$value / double($::dbu)}]
}

# the registers and SRAM clock pins on a tree builder's buffer's net, as {iterm x y} in um; empty where the
# net also drives a clock buffer or a clock gate
proc leaf_items {inst} {
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set items {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_clock_buffer $load] || [string match "*__sdlclkp_*" [[$load getMaster] getName]]} {
      return {}
    }
    lassign [location $iterm] x y
    lappend items [list $iterm [um_of $x] [um_of $y]]
  }
  return $items
}

proc median_of {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set middle [expr {[llength $items] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# moves a cell's centre to x y (um); detailed placement legalizes it
proc centre_at {inst x y} {
  set master [$inst getMaster]
  set x0 [expr {int(round(($x - [um_of [$master getWidth]] / 2.0) * $::dbu))}]
  set y0 [expr {int(round(($y - [um_of [$master getHeight]] / 2.0) * $::dbu))}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
}

proc twin_of {inst} {
  set name [$inst getName]_split
  while {[$::block findInst $name] ne "NULL"} {
    append name _split
  }
  set twin [odb::dbInst_create $::block [$inst getMaster] $name]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$twin findITerm X] connect $net
  return $twin
}

# Small gated groups: a clock gate whose registers all fit one cluster that an sdlclkp_4 drives (36 fF,
# flow/cts_trunk.tcl) drives them directly, and the tree builder's buffers below it are removed. On run 12
# the nine registers of u_ram_ant1's port 1 input gate stood two buffer levels below it and were the latest
# sinks of the tree at ss; without those levels the pads in front of the gate set its latency.
proc buffers_and_registers {net} {
  set buffers {}
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "clkbuf_*" [$inst getName]] && [is_clock_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[output_of $inst] getNet]
      } elseif {[is_clock_buffer $inst] || [string match "*__sdlclkp_*" [[$inst getMaster] getName]] \
          || [[$inst getMaster] isBlock]} {
        return {}
      } else {
        lappend registers $iterm
      }
    }
  }
  return [list $buffers $registers]
}
set collapsed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4" || [string match "u_tap_bank/g_antenna*" [$inst getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  lassign [buffers_and_registers $gclk] buffers registers
  if {[llength $buffers] == 0 || [llength $registers] == 0} {
    continue
  }
  set items {}
  foreach iterm $registers {
    lassign [location $iterm] x y
    lappend items [list $iterm [um_of $x] [um_of $y]]
  }
  if {![cluster_fits $items $leaf_span_um 36.0]} {
    continue
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $gclk
  }
  foreach buffer $buffers {
    set net [[output_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  centre_at $inst {*}[median_of $items]
  incr collapsed
}
puts "clock tree: $collapsed clock gates drive their registers directly"

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]] && [is_clock_buffer $inst] && [llength [leaf_items $inst]] > 0} {
    lappend leaf_buffers $inst
  }
}
set leaf_twins 0
set leaf_moved 0
foreach inst $leaf_buffers {
  set items [leaf_items $inst]
  set parts [list $items]
  if {![cluster_fits $items $leaf_span_um $leaf_load_ff]} {
    set parts [clusters $items $leaf_span_um $leaf_load_ff]
  }
  set drivers [list $inst]
  foreach part [lrange $parts 1 end] {
    set twin [twin_of $inst]
    set net [[output_of $twin] getNet]
    foreach item $part {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend drivers $twin
    incr leaf_twins
  }
  foreach driver $drivers part $parts {
    lassign [median_of $part] x y
    lassign [location [output_of $driver]] driver_x driver_y
    if {abs([um_of $driver_x] - $x) + abs([um_of $driver_y] - $y) > 10.0} {
      centre_at $driver $x $y
      incr leaf_moved
    }
  }
}
detailed_placement
estimate_parasitics -placement
puts "clock tree: [llength $leaf_buffers] leaf buffers, $leaf_twins twins for their clusters, $leaf_moved leaf buffers moved to their registers"
walk_core_clock


# pads
# Each tap and each clock gate is delayed until the middles of all their arrival ranges at the slow corner
# meet the latest one. Delay that all taps below a trunk buffer need, less 0.1 ns, is put once at that
# buffer's input. The stage delay is measured after the first round, and the chains at the taps are then
# rebuilt to take up what is left.
collect_tap_sinks
set target [pad_taps 4 1]

# split drivers with a high slew
# A clock buffer whose slew at the slow corner is over its limit gets a twin on the same input net, which
# takes the half of its loads on the far side. Both stay at the same level of the tree. A tree builder's leaf
# buffer and its twin each move to the median of their registers; a branch buffer's twin stays beside it,
# since moving branch buffers to their loads lengthened their input nets, and the pads to balance them
# doubled (3,198 against 1,610 on a trial of run 13's tree step). The
# limit is 0.18 ns where the net reaches a register or an SRAM (about 0.115 ns at the typical corner, under
# the clock-pin target of 0.13 ns), 0.36 ns on the trunk's own nets, whose segments are sized for about
# 0.20 ns at the typical corner (flow/cts_trunk.tcl), and 0.25 ns on the tree builder's branch nets.
set clock_buffers {}
dict for {net domain} $clock_domain {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
    lappend clock_buffers [$driver getInst]
  }
}
set split_count 0
for {set round 0} {$round < 6} {incr round} {
  set split 0
  foreach inst $clock_buffers {
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set worst [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slew_max]
    set loads {}
    set limit [expr {[regexp {^clock_(trunk|root)} [$inst getName]] ? 0.36 : 0.25}]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend loads [list $iterm {*}[location $iterm]]
        set load [$iterm getInst]
        if {![is_clock_buffer $load] && ![string match "*__sdlclkp_*" [[$load getMaster] getName]]} {
          set limit 0.18
        }
      }
    }
    if {$worst <= $limit || [llength $loads] < 2} {
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$inst getName]_split
    while {[$block findInst $name] ne "NULL"} {
      append name _split
    }
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$twin findITerm X] connect $net
    foreach load $far {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    foreach driver [list $inst $twin] {
      set items [leaf_items $driver]
      if {[string match "clkbuf_*" [$inst getName]] && [llength $items] > 0} {
        centre_at $driver {*}[median_of $items]
      }
    }
    lappend clock_buffers $twin
    incr split
  }
  incr split_count $split
  if {$split == 0} {
    break
  }
  # The slews are read again with a full timing update: after estimate_parasitics alone, the next round
  # read 0.168 ns at ss on both halves of a split net whose twin drove 13 buffers at 0.568 ns (run 13's tree
  # step), and the split stopped there.
  estimate_parasitics -placement
  report_wns > /dev/null
}
puts "clock tree: $split_count drivers split for slew"

# staging taps
# The staging gates drive their registers directly (flow/cts_trunk.tcl), a stage less than the taps over
# leaf buffers, so each staging tap is delayed as a whole until its latest gate meets the latest other tap,
# and only its earlier gates get chains of their own. Padded gate by gate, run 08's placement put 1,221
# pads on 724 gates.
proc gates_below {net} {
  set gates {}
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
        lappend gates $inst
      }
    }
  }
  return $gates
}
set latest_other 0.0
dict for {tap sinks} $tap_sinks {
  if {![string match "u_tap_bank/g_antenna*" [$tap getName]]} {
    set latest_other [expr {max($latest_other, [tap_middle $tap] - [chain_delay $tap])}]
  }
}
proc latest_gate {tap} {
  set latest 0.0
  foreach member [members $tap] {
    foreach gate [gates_below [[output_of $member] getNet]] {
      set latest [expr {max($latest, [tap_middle $gate] - [chain_delay $gate])}]
    }
  }
  return $latest
}
set staging_pads 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_tap_staging_gates_[0-9]+$} [$inst getName]]} {
    continue
  }
  # A pad here drives a tap buffer and its twins, and is slower than the chains' mean stage, so the chain
  # is shortened until the latest gate is no later than the latest other tap.
  set stages [stage_count [expr {$latest_other - [latest_gate $inst]}] 0]
  while {$stages > 0} {
    set inputs [lmap member [members $inst] {clock_input $member}]
    remove_chain $inst $inputs
    insert_chain $inst $inputs $stages [$inst getName] {*}[$inst getLocation]
    estimate
    if {[latest_gate $inst] <= $latest_other + 0.02} {
      break
    }
    incr stages -1
    if {$stages == 0} {
      remove_chain $inst $inputs
      estimate
    }
  }
  incr staging_pads $stages
}
puts [format "clock tree: %d pads at the staging taps, latest other tap %.3f ns" $staging_pads $latest_other]

# early leaves in wide taps
# Inside a tap or gate whose sinks spread over more than 0.2 ns at ss, a leaf buffer of the tree builder
# whose registers all arrive early gets clkbuf_8 pads in front of it, as many as bring the middle of its
# registers nearest to 0.1 ns before the tap's latest sink without passing it; the taps are then padded
# again. The post-route trim does the same on extracted wires (flow/clock_trim.tcl). On run 13's tree step
# without it, three leaves of clock_tap_19 arrived 0.1 ns before any other register and set the skew at ss
# (0.455 ns).
set tap_spread 0.2
collect_tap_sinks
set leaf_pads 0
set leaf_groups 0
dict for {tap sinks} $tap_sinks {
  set arrivals [lmap pin $sinks {arrival $pin}]
  set high [tcl::mathfunc::max {*}$arrivals]
  if {$high - [tcl::mathfunc::min {*}$arrivals] <= $tap_spread} {
    continue
  }
  set groups {}
  foreach pin $sinks arrival $arrivals {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match "clkbuf_*" [$inst getName]] && [is_clock_buffer $inst]} {
      dict lappend groups $inst $arrival
    }
  }
  set stage [dict get $stage_delay $pad_master]
  dict for {inst values} $groups {
    set low [tcl::mathfunc::min {*}$values]
    set top [tcl::mathfunc::max {*}$values]
    if {$top >= $high - $tap_spread || [llength [leaf_items $inst]] == 0} {
      continue
    }
    set goal [expr {$high - $tap_spread / 2.0}]
    set stages [expr {int(round(($goal - ($low + $top) / 2.0) / $stage))}]
    while {$stages > 0 && $top + $stages * $stage > $high + 0.02} {
      incr stages -1
    }
    if {$stages > 0} {
      insert_chain $inst [list [$inst findITerm A]] $stages [$inst getName] {*}[$inst getLocation]
      incr leaf_pads $stages
      incr leaf_groups
    }
  }
}
estimate
puts "clock tree: $leaf_pads pads in front of $leaf_groups early leaf buffers in wide taps"
set target [pad_taps 5 0]

# SRAM clock pins
set sram_pins [sram_clock_pins]
pad_sram_pins $sram_pins $target 3

set pads 0
dict for {tap chain} $chains {
  incr pads [llength $chain]
}
puts "clock tree: $pads pad buffers"

# timing against the built tree
# The port budgets count from the mean clock arrival, which the SDC reads from the tree once it is built.
# The flow has dropped SDC_FILE by now, so the SDC comes under a name of its own.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# The gate clones of flow/cts_trunk.tcl join their enable and test enable nets after placement's repair, so
# a staging gate's enable net carries 24 to 29 enable pins unbuffered (6.9 ns of slew at ss on run 12), and
# repair_timing stalls there. Slew and capacitance are repaired first, as in the resize step. repair_design
# leaves the clock nets alone.
repair_design_helper
repair_timing_helper
detailed_placement
global_connect

# clock loads behind a macro
# A clock net whose driver and load lie on opposite sides of a macro, so that both ways round the straight
# lines of an L cross it, is routed round the macro while the estimates take it across: on run 16 twelve such
# loads, on three nets, ended up to 1.0 ns late at ss on the extraction. The count is logged for the run
# record; flow/cts_trunk.tcl parts gates and gate taps by band so that it stays at zero.
proc behind_macro {} {
  set block [ord::get_db_block]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [location $driver] x0 y0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [location $iterm] x1 y1
      set blocked 0
      foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $corner cx cy
        set hit 0
        foreach {ax ay bx by} [list $x0 $y0 $cx $cy $cx $cy $x1 $y1] {
          foreach box $macros {
            if {min($ax, $bx) < [$box xMax] && max($ax, $bx) > [$box xMin] && min($ay, $by) < [$box yMax] \
              && max($ay, $by) > [$box yMin]} {
              set hit 1
            }
          }
        }
        incr blocked $hit
      }
      if {$blocked == 2} {
        lappend found "[$net getName] to [[$iterm getInst] getName]"
      }
    }
  }
  return $found
}
set behind [behind_macro]
puts "clock tree: [llength $behind] clock loads behind a macro from their driver"
foreach item [lrange $behind 0 19] {
  puts "clock tree:   $item"
}
