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


# pads
# Each tap and each clock gate is delayed until the middles of all their arrival ranges at the slow corner
# meet the latest one. Delay that all taps below a trunk buffer need, less 0.1 ns, is put once at that
# buffer's input. The stage delay is measured after the first round, and the chains at the taps are then
# rebuilt to take up what is left.
collect_tap_sinks
set target [pad_taps 4 1]

# split drivers with a high slew
# A clock buffer whose slew at the slow corner is over its limit gets a twin beside it on the same input
# net, which takes the half of its loads on the far side. Both stay at the same level of the tree. The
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
for {set round 0} {$round < 4} {incr round} {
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
    lappend clock_buffers $twin
    incr split
  }
  incr split_count $split
  if {$split == 0} {
    break
  }
  estimate_parasitics -placement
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

set target [pad_taps 3 0]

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
