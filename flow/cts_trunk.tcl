global block dbu clock_buffer segment_um tap_sink_limit tap_extent_um core_x0 core_y0 core_x1 core_y1 chip_x0 chip_x1
global chip_y0 chip_y1 store_x0 store_y0 store_y1 gap_x north_y south_y under_chip_y over_store_y
global clock_taps clock_leaf_nets store_x1 west_x east_x rail rail_length length_um_per_gate under_columns over_columns
global length_um_per_staging_gate cluster_span_um cluster_load_ff

source flow/tie_padding.tcl

# Clock wires are estimated with the RC measured on run 07's routed clock nets (flow/clock_rc.tcl, from
# flow/clock_rc_measure.tcl): 0.184 fF/um and 0.213 ohm/um on the trunk and tap nets at ss, against the
# platform's met3 at 0.215 fF/um and 0.157 ohm/um, which put the mean arrival 0.5 ns later on global routes
# than extracted. The tree builder, the pads and the repairs of this step use it.
source flow/clock_rc.tcl

# The core clock enters on the south edge, in the gap between the chip buffers and the symbol store. Its
# registers lie in bands that the macro line leaves: above the chip buffers (north-west), in the gap, below
# the symbol store (south-east), and in thin channels under the chip buffers and over the symbol store.
# This script builds the upper tree of both clocks from placed buffers: a root buffer beside each clock pin,
# and for core_clk a zero-skew trunk along a rail through those bands, ending in tap buffers. Each tap drives
# the registers and SRAM clock pins of one region, or the clock gates of one group, and the tree builder
# then builds the leaf trees below the taps and below the gates, one net each (::clock_leaf_nets).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer sky130_fd_sc_hd__clkbuf_8
# Trunk segments: a clkbuf_8 drives about 110 fF at 0.20 ns of output slew at the typical corner (its
# Liberty table), and at the platform's 0.215 fF/um on met3 (the measured 0.184 fF/um leaves more room)
# a segment of 500 um with the next buffer's input keeps the trunk's slew there, about 0.32 ns at the
# slow corner, which leaves room under the SDC's 0.5 ns for extraction and the ECO's 15% of extra wire
# capacitance. Its wire adds about 7 ps (0.157 ohm/um): a stage's delay is mostly the buffer's own, so
# fewer, longer segments cut the insertion delay. Run 06 repeated the rail every 200 um, about 17 stages
# to the far registers; on this placement 350 um gave 20 stages and 7.6 ns at the slow corner to the
# latest tap, and 650 um 11 stages and 6.1 ns, but 0.37 ns of slew at the slow corner (runs/07).
set segment_um 500.0
# A tap drives at most 300 registers within 500 um. Taps of 200 within 350 um gave 83 taps, a deeper
# trunk and a later latest tap (9.4 against 8.2 ns at the slow corner, runs/07).
set tap_sink_limit 300
set tap_extent_um 500.0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

# The buffer is placed with its centre at x y (um). detailed_placement legalizes it with the rest.
proc new_buffer {name x y input_net} {
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Length and point at a distance along a polyline of {x y} points.
proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set fraction [expr {$distance / $step}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Repeaters along a path, at most segment_um apart, and a buffer at its end. The driver of the path drives
# this many paths in all, so the first repeater stands close enough that the driver's load stays that of one
# segment. Returns the net of the end buffer.
proc buffered_path {name input_net points shared} {
  set length [path_length $points]
  set first [expr {min($::segment_um / $shared, $length)}]
  set stages [expr {int(ceil(($length - $first) / $::segment_um))}]
  set distances [list $first]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend distances [expr {$first + ($length - $first) * $stage / $stages}]
  }
  set net $input_net
  set last [expr {[llength $distances] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [point_along $points [lindex $distances $index]] x y
    set suffix [expr {$index == $last ? "" : "_r$index"}]
    set net [new_buffer $name$suffix $x $y $net]
  }
  return $net
}

# macros and bands
set chip_buffers {}
set symbol_store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {[string match "u_chip_buffer*" [$inst getName]]} {
    lappend chip_buffers [$inst getBBox]
  } elseif {[string match "u_symbol_store*" [$inst getName]]} {
    lappend symbol_store [$inst getBBox]
  }
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set chip_x0 [um [tcl::mathfunc::min {*}[lmap box $chip_buffers {$box xMin}]]]
set chip_x1 [um [tcl::mathfunc::max {*}[lmap box $chip_buffers {$box xMax}]]]
set chip_y0 [um [tcl::mathfunc::min {*}[lmap box $chip_buffers {$box yMin}]]]
set chip_y1 [um [tcl::mathfunc::max {*}[lmap box $chip_buffers {$box yMax}]]]
set store_x0 [um [tcl::mathfunc::min {*}[lmap box $symbol_store {$box xMin}]]]
set store_y0 [um [tcl::mathfunc::min {*}[lmap box $symbol_store {$box yMin}]]]
set store_y1 [um [tcl::mathfunc::max {*}[lmap box $symbol_store {$box yMax}]]]

# rails: the middle of each band and of the columns beside the macros
set store_x1 [um [tcl::mathfunc::max {*}[lmap box $symbol_store {$box xMax}]]]
set gap_x [expr {($chip_x1 + $store_x0) / 2.0}]
set west_x [expr {($core_x0 + $chip_x0) / 2.0}]
set east_x [expr {($store_x1 + $core_x1) / 2.0}]
set north_y [expr {($chip_y1 + $core_y1) / 2.0}]
set south_y [expr {($core_y0 + $store_y0) / 2.0}]
set under_chip_y [expr {($core_y0 + $chip_y0) / 2.0}]
set over_store_y [expr {($store_y1 + $core_y1) / 2.0}]

# The band of a sink: main (north-west band, gap and south-east band), under (the channel under the chip
# buffers, with the lower half of the west column) or over (the channel over the symbol store).
proc band_of {x y} {
  if {$x < $::chip_x1 && $y < ($::chip_y0 + $::chip_y1) / 2.0} {
    return under
  }
  if {$x > $::store_x0 && $y > ($::store_y0 + $::store_y1) / 2.0} {
    return over
  }
  return main
}

# Cuts sinks in two until each part has at most tap_sink_limit sinks within tap_extent_um in x and y: across the
# longer side, at its middle where the part is too wide, else at the median.
proc regions {items} {
  set extents {}
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $items]
    lappend extents [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
  }
  lassign $extents width height
  if {[llength $items] <= $::tap_sink_limit && max($width, $height) <= $::tap_extent_um} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]
  if {max($width, $height) > $::tap_extent_um} {
    set middle [expr {([lindex $items 0 $axis] + [lindex $items end $axis]) / 2.0}]
    set half 0
    while {[lindex $items $half $axis] < $middle} {
      incr half
    }
  }
  return [concat [regions [lrange $items 0 $half-1]] [regions [lrange $items $half end]]]
}

# staging gate clusters
# Each of the tap bank's 32 staging gates clocks 32 registers spread over about 780 x 290 um, and the leaf
# nets that the tree builder made below them ran 285 um (half-perimeter) to 4 registers each, 209 ps of
# clock-pin slew at tt in run 08's sign-off. Their registers are grouped instead by k-means into clusters
# within 120 um, each under a clone of its gate that stands at its middle and drives it directly. A
# cluster's load is held to 36 fF with the kit update's 15% more wire capacitance (2.44 fF a clock pin,
# 0.21 fF/um over 1.2 times the half-perimeter), which an sdlclkp_4 drives at about 0.125 ns at tt.
set cluster_span_um 120.0
set cluster_load_ff 36.0

source flow/clock_clusters.tcl

# clock gate clones
# A gate whose registers spread over more than one tap region gets a clone for each further region, on the
# same enable and test enable, and takes the registers of one region itself. A gated register then sits
# below a tap, its gate and a local leaf tree, like a free register below a tap and a local leaf tree. The
# staging gates get a clone for each cluster instead (above), and no leaf tree. The SRAM ports' input and
# capture gates get a clone for each cluster too, each with its leaf tree.
# Run 06 drove the 576 registers of each of the despreader's and the respreader's gates from one gate,
# whose tree added four levels and about 1.7 ns at the slow corner.
# The other gates' registers are parted by band first, so that no region holds registers on both sides of a
# macro: on run 16 one of the updater's power-sum gate clones held 63 registers under the chip buffers and 7
# above them, stood at their middle over the macro, was legalized into the column beside it and drove its
# leaf buffers under the macro over 433 um (0.543 ns of slew at ss on the extraction).
proc band_regions {items} {
  set bands [dict create]
  foreach item $items {
    dict lappend bands [band_of [lindex $item 1] [lindex $item 2]] $item
  }
  set parts {}
  foreach band [lsort [dict keys $bands]] {
    lappend parts {*}[regions [dict get $bands $band]]
  }
  return $parts
}

set clone_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "*__sdlclkp_*" [$master getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[pin_point $iterm]]
    }
  }
  if {[string match "u_tap_bank/g_antenna*" [$inst getName]]} {
    set parts [clusters $items $cluster_span_um $cluster_load_ff]
  } elseif {[regexp {/u_ram[^/]*/u_(input|capture)[01]_gate/} [$inst getName]]} {
    # An SRAM port's registers stand at the macro's pins of that port, which line up to three of its
    # edges: on run 14 the nine address registers of port 1 spread over 440 um under one gate, whose
    # routed leaf net set the skew. Each cluster gets a clone of the gate and a leaf tree of its own.
    set parts [clusters $items $cluster_span_um $cluster_load_ff]
  } else {
    set parts [band_regions $items]
  }
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block $master [$inst getName]_clone_$index]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gclk getName]_clone_$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach item $part {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lassign [centre $part] x y
    $clone setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
puts "clock gates: $clone_count clones"

# clock gates to the middle of their registers
# The tree builder moves each gate there. It is done here first, so that the taps of the gates are built
# where the gates will be.
foreach inst [$block getInsts] {
  if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      # An SRAM port gate goes to its macro's clock pin, since the macro's origin is a corner up to 1 mm
      # from that pin. Detailed placement then puts the gate beside the macro.
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}

# core_clk sinks by band, and the clock gates by group
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {under {} over {} main {}}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match "*__sdlclkp_*" $master]} {
    set name [$inst getName]
    if {[string match "u_tap_bank/g_antenna*" $name]} {
      set group staging_gates
    } else {
      set group [lindex [split $name /] 0]_gate
    }
    dict lappend gates $group [list $iterm $x $y]
  } else {
    dict lappend sinks [band_of $x $y] [list $iterm $x $y]
  }
}

# taps: {name x y items}
set taps {under {} over {} main {}}
set index 0
foreach band {under over main} {
  foreach region [regions [dict get $sinks $band]] {
    dict lappend taps $band [list clock_tap_$index {*}[centre $region] $region]
    incr index
  }
}
# The side of a clock gate is its band (band_of). A net from one band to a gate in another runs round a
# macro, which blocks met1 to met4, while the tree builder's estimate takes it straight across. Run 13's chip
# buffer gate taps 1 and 3 each held the capture gate of port 0 in the channel under u_ram_ant0 or u_ram_ant1
# and five gates above and beside the macro; the leaf buffers of tap 3 stood in the column east of
# u_ram_ant1, and two of its nets ran round the macro, 0.631 and 0.543 ns of slew at ss on the extraction
# against 0.336 ns on the tree step's estimate. On run 16 a symbol store gate tap held u_ram1's port 0 input
# gate clones over the macro and its port 1 capture gate clones under it; the tap and its leaf buffers stood
# at the middle, legalized under the macro, and drove the gates over it through 450 um round the macro. The
# post-route stage split those nets and trimmed the taps on the placement estimate, and the gates' registers
# arrived up to 1.0 ns after the median register at ss on the extraction (skew 1.135 ns). u_ram3's port 0
# input gate clones had the same tap, and ended 0.7 ns after the median.
proc gate_side {x y} {
  return [band_of $x $y]
}

# A gate region whose gates lie on both sides is cut by side, each part a tap of its own. Other regions stay
# as they are: grouping every gate by band lengthened the trunk by 472 um and added 0.45 ns of latency at ss
# on a trial on run 13's placement (runs/14).
proc gate_regions {items} {
  set parts {}
  foreach region [regions $items] {
    set sides [dict create]
    foreach item $region {
      dict lappend sides [gate_side [lindex $item 1] [lindex $item 2]] $item
    }
    if {[dict size $sides] > 1} {
      puts "clock trunk: a gate region of [llength $region] gates cut by side:\
        [join [lmap {side part} $sides {string cat "[llength $part] $side"}] {, }]"
    }
    lappend parts {*}[dict values $sides]
  }
  return $parts
}

foreach group [lsort [dict keys $gates]] {
  set index 0
  foreach region [gate_regions [dict get $gates $group]] {
    dict lappend taps main [list clock_tap_${group}_$index {*}[centre $region] $region]
    incr index
  }
}

# The rail runs east along the north-west band, down the gap and east along the south-east band. The
# channels under the chip buffers and over the symbol store hang from it through the columns beside the
# macros: the west column, the channel between the chip buffers and the gap below, and the channels
# between the symbol store macros, the gap and the east column above.
set rail [list [list $west_x $north_y] [list $gap_x $north_y] [list $gap_x $south_y] [list $east_x $south_y]]
set rail_length [path_length $rail]
set chip_boxes [lsort -integer -index 0 [lmap box $chip_buffers {list [$box xMin] [$box xMax]}]]
set store_boxes [lsort -integer -index 0 [lmap box $symbol_store {list [$box xMin] [$box xMax]}]]
set under_columns [list $west_x $gap_x]
foreach left [lrange $chip_boxes 0 end-1] right [lrange $chip_boxes 1 end] {
  lappend under_columns [um [expr {([lindex $left 1] + [lindex $right 0]) / 2}]]
}
set over_columns [list $gap_x $east_x]
foreach left [lrange $store_boxes 0 end-1] right [lrange $store_boxes 1 end] {
  lappend over_columns [um [expr {([lindex $left 1] + [lindex $right 0]) / 2}]]
}

proc nearest {values x} {
  return [lindex [lsort -real -index 1 [lmap value $values {list $value [expr {abs($value - $x)}]}]] 0 0]
}

# Where a tap hangs from the rail: {position side}, the side path running from the rail point to the tap.
proc hang {x y} {
  set west [expr {$::gap_x - $::west_x}]
  set drop [expr {$::north_y - $::south_y}]
  set middle_chip [expr {($::chip_y0 + $::chip_y1) / 2.0}]
  set middle_store [expr {($::store_y0 + $::store_y1) / 2.0}]
  if {$x < $::chip_x1 + 20.0 && $y < $middle_chip} {
    set column [nearest $::under_columns $x]
    set top [expr {$column == $::gap_x ? $::south_y : $::north_y}]
    set position [expr {$column == $::gap_x ? $west + $drop : $column - $::west_x}]
    return [list $position [list [list $column $top] [list $column $y] [list $x $y]]]
  }
  if {$x > $::store_x0 - 20.0 && $y > $middle_store} {
    set column [nearest $::over_columns $x]
    set bottom [expr {$column == $::gap_x ? $::north_y : $::south_y}]
    set position [expr {$column == $::gap_x ? $west : $west + $drop + $column - $::gap_x}]
    return [list $position [list [list $column $bottom] [list $column $y] [list $x $y]]]
  }
  if {$x < $::chip_x1 + 20.0} {
    set position [expr {max($x, $::west_x) - $::west_x}]
  } elseif {$x < $::store_x0 - 20.0} {
    set position [expr {$west + $::north_y - min(max($y, $::south_y), $::north_y)}]
  } else {
    set position [expr {$west + $drop + min($x, $::east_x) - $::gap_x}]
  }
  lassign [point_along $::rail $position] rail_x rail_y
  return [list $position [list [list $rail_x $rail_y] [list $rail_x $y] [list $x $y]]]
}

proc rail_point {position} {
  return [point_along $::rail [expr {min(max($position, 0.0), $::rail_length)}]]
}

# The rail between two positions, with a detour of extra um: out along the rail, away from the end, and back.
proc rail_between {from to {extra 0.0}} {
  set points [list [rail_point $from]]
  if {$extra > 0.0} {
    set turn [expr {$to >= $from ? $from - $extra / 2.0 : $from + $extra / 2.0}]
    set turn [expr {min(max($turn, 0.0), $::rail_length)}]
    set points [concat [lrange [rail_between $from $turn] 0 end-1] [rail_between $turn $to]]
    return $points
  }
  set travelled 0.0
  set vertices {}
  foreach start [lrange $::rail 0 end-1] end [lrange $::rail 1 end] {
    set travelled [expr {$travelled + [path_length [list $start $end]]}]
    if {$travelled > min($from, $to) && $travelled < max($from, $to)} {
      lappend vertices $end
    }
  }
  if {$from > $to} {
    set vertices [lreverse $vertices]
  }
  return [concat $points $vertices [list [rail_point $to]]]
}

# A zero-skew tree along the rail, after deferred-merge embedding. Leaves sorted by rail position are
# halved, and two subtrees merge at the rail point where the wire to each, plus the wire below it, is of
# one length. Where that point falls outside the two, the nearer branch takes a detour. A leaf's length
# is its side path from the rail, plus length_um_per_gate for a clock gate's delay, so that gated taps
# hang higher. The staging gates drive their registers directly, two stages less than the other gates,
# whose nets keep the tree builder's root and leaf buffers, so their taps hang lower by
# length_um_per_staging_gate, and flow/cts_post.tcl pads each staging tap as a whole. Returns
# {position length node}, a node being {leaf tap} or {branch left right left_length right_length}.
set length_um_per_gate 400.0
set length_um_per_staging_gate -200.0
proc merge_tree {leaves} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] position tap
    lassign $tap name x y
    set length [path_length [lindex [hang $x $y] 1]]
    if {[string match "*_staging_gates_*" $name]} {
      set length [expr {$length + $::length_um_per_staging_gate}]
    } elseif {[string match "*_gate*" $name]} {
      set length [expr {$length + $::length_um_per_gate}]
    }
    return [list $position $length [list leaf $tap]]
  }
  set half [expr {[llength $leaves] / 2}]
  lassign [merge_tree [lrange $leaves 0 $half-1]] left_position left_length left
  lassign [merge_tree [lrange $leaves $half end]] right_position right_length right
  set position [expr {($left_position + $right_position + $right_length - $left_length) / 2.0}]
  set position [expr {min(max($position, $left_position), $right_position)}]
  set length [expr {max($position - $left_position + $left_length, $right_position - $position + $right_length)}]
  set to_left [expr {$length - $left_length}]
  set to_right [expr {$length - $right_length}]
  return [list $position $length [list branch $left $right $left_position $right_position $to_left $to_right $position]]
}

# Builds a node of the tree from the net that reaches its rail point.
proc build_node {name node input_net} {
  if {[lindex $node 0] eq "leaf"} {
    lassign [lindex $node 1] tap x y items
    set tap_net [buffered_path $tap $input_net [lindex [hang $x $y] 1] 1]
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend ::clock_taps $tap
    return
  }
  lassign $node - left right left_position right_position to_left to_right position
  set left_extra [expr {$to_left - abs($position - $left_position)}]
  set right_extra [expr {$to_right - abs($right_position - $position)}]
  build_node ${name}_0 $left [buffered_path ${name}_0 $input_net [rail_between $position $left_position $left_extra] 2]
  build_node ${name}_1 $right [buffered_path ${name}_1 $input_net [rail_between $position $right_position $right_extra] 2]
}

# root buffer beside the pin, and the trunk from it to the top of the tree
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {$core_y0 + 5.0}]
set root_net [new_buffer clock_root $pin_x $root_y $clock_net]
set clock_taps {}
set leaves {}
foreach band {under main over} {
  foreach tap [dict get $taps $band] {
    lassign $tap name x y
    lappend leaves [list [lindex [hang $x $y] 0] $tap]
  }
}
lassign [merge_tree [lsort -real -index 0 $leaves]] top_position top_length top
set junction [lindex [hang $gap_x $south_y] 0]
set feed [concat [list [list $pin_x $root_y]] [rail_between $junction $top_position]]
set trunk_net [buffered_path clock_trunk $root_net $feed 1]
build_node clock_trunk $top $trunk_net
puts [format "clock trunk: %d taps, %.0f um from the top of the tree to each tap" [llength $clock_taps] $top_length]

# port_clk: a root buffer beside the pin and a tap among the registers
# The tree builder moves the driver of each net that it builds to the middle of the sinks, so the root is
# kept out of its reach.
set port_net [[$block findBTerm port_clk] getNet]
set pin_box [[lindex [[$block findBTerm port_clk] getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set port_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_sinks [list $iterm {*}[pin_point $iterm]]
  }
}
set port_root_net [new_buffer port_clock_root [expr {$core_x0 + 5.0}] $pin_y $port_net]
lassign [centre $port_sinks] port_x port_y
set port_tap_net [buffered_path port_clock_tap $port_root_net [list [list [expr {$core_x0 + 5.0}] $pin_y] [list $port_x $port_y]] 1]
foreach item $port_sinks {
  [lindex $item 0] disconnect
  [lindex $item 0] connect $port_tap_net
}

# nets for the tree builder: below each tap, below each clock gate but the staging clusters' own, and
# port_clk's root
set ::clock_leaf_nets [list [$port_tap_net getName]]
foreach tap $::clock_taps {
  lappend ::clock_leaf_nets [[[[$block findInst $tap] findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]] && ![string match "u_tap_bank/g_antenna*" [$inst getName]]} {
    lappend ::clock_leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
puts "clock trunk: [llength $::clock_taps] taps, [llength $::clock_leaf_nets] leaf nets"

# the tree builder's settings
# It builds only the nets listed here. Its fanout limit is the design's: 16, its cluster size, so that each
# leaf buffer drives one cluster. Run 06 set 6, which split every cluster of 10 and gave 3,895 clkbuf_8 for
# about 9,000 registers, up to a quarter of the cell area in the tap bank's rows (flow/cts_post.tcl lifts
# the limit again).
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $::clock_leaf_nets " "]}"
set_max_fanout 16 [current_design]
