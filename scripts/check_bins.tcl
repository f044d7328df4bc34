set bin_um 40.0
set limit 0.8

if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL tap bank bins: missing input $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set bin [expr {int(round($bin_um * $dbu))}]
set columns [expr {int(ceil(double([$core xMax] - $x0) / $bin))}]
set rows [expr {int(ceil(double([$core yMax] - $y0) / $bin))}]

# Adds the part of a box that lies in each bin to the array named by table.
proc spread {table box_x0 box_y0 box_x1 box_y1 {count_key ""}} {
  upvar #0 $table area
  global x0 y0 bin columns rows
  set first_column [expr {max(0, ($box_x0 - $x0) / $bin)}]
  set last_column [expr {min($columns - 1, ($box_x1 - 1 - $x0) / $bin)}]
  set first_row [expr {max(0, ($box_y0 - $y0) / $bin)}]
  set last_row [expr {min($rows - 1, ($box_y1 - 1 - $y0) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bin_x0 [expr {$x0 + $column * $bin}]
    set dx [expr {min($box_x1, $bin_x0 + $bin) - max($box_x0, $bin_x0)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bin_y0 [expr {$y0 + $row * $bin}]
      set dy [expr {min($box_y1, $bin_y0 + $bin) - max($box_y0, $bin_y0)}]
      if {$dx > 0 && $dy > 0} {
        set key $column,$row
        if {![info exists area($key)]} {
          set area($key) 0.0
        }
        set area($key) [expr {$area($key) + double($dx) * $dy}]
      }
    }
  }
}

# cell area by bin, and the area that macros and placement blockages take from it
# Tap cells take sites like any other cell and are counted. The tap bank's bins are those that hold one of
# its live or staging registers or one of its clock gates.
array set cells {}
array set blocked {}
array set tap_bank {}
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    spread blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr placed
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set name [$inst getName]
  if {[regexp {^u_tap_bank/g_antenna.*(\.live|\.staging|tap_clock)} $name]} {
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set tap_bank([expr {($cx - $x0) / $bin}],[expr {($cy - $y0) / $bin}]) 1
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    spread blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

if {$placed == 0 || $unplaced > 0 || [array size tap_bank] == 0} {
  puts "FAIL tap bank bins: $placed placed cells, $unplaced not placed, [array size tap_bank] tap bank bins"
  exit 1
}

# density of each bin with at least half its area free of macros
set densities {}
foreach key [array names cells] {
  set free [expr {double($bin) * $bin - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
  if {$free < 0.5 * $bin * $bin} {
    continue
  }
  lappend densities [list $key [expr {$cells($key) / $free}]]
}
set densities [lsort -real -decreasing -index 1 $densities]

# cells of the densest bins by kind
proc bin_box {key} {
  global x0 y0 bin dbu
  lassign [split $key ,] column row
  return [list [expr {($x0 + $column * $bin) / $dbu}] [expr {($y0 + $row * $bin) / $dbu}]]
}

proc kinds_in {key} {
  global block x0 y0 bin
  lassign [split $key ,] column row
  set left [expr {$x0 + $column * $bin}]
  set bottom [expr {$y0 + $row * $bin}]
  set counts [dict create flops 0 clock_buffers 0 clock_gates 0 hold 0 diodes 0 taps 0 other 0]
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set cx [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set cy [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$cx < $left || $cx >= $left + $bin || $cy < $bottom || $cy >= $bottom + $bin} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {__(sdf|df|edf)} $master]} {
      dict incr counts flops
    } elseif {[regexp {__clkbuf_} $master]} {
      dict incr counts clock_buffers
    } elseif {[regexp {__sdlclkp_} $master]} {
      dict incr counts clock_gates
    } elseif {[regexp {(^|/)hold[^/]*$} [$inst getName]]} {
      dict incr counts hold
    } elseif {[regexp {__diode_} $master]} {
      dict incr counts diodes
    } elseif {[regexp {__tapvpwrvgnd_} $master]} {
      dict incr counts taps
    } else {
      dict incr counts other
    }
  }
  return $counts
}

set over_06 0
set over_08 0
foreach item $densities {
  if {[lindex $item 1] > 0.6} {
    incr over_06
  }
  if {[lindex $item 1] > $limit} {
    incr over_08
  }
}
lassign [lindex $densities 0] top_key top_density
puts [format "block: %d bins of %.0f um, densest %.3f at x %.0f y %.0f um, %d over 0.6, %d over %.1f" \
  [llength $densities] $bin_um $top_density {*}[bin_box $top_key] $over_06 $over_08 $limit]

set worst {}
set tap_bank_bins 0
set tap_bank_over 0
set tap_bank_sum 0.0
foreach item $densities {
  lassign $item key density
  if {![info exists tap_bank($key)]} {
    continue
  }
  incr tap_bank_bins
  set tap_bank_sum [expr {$tap_bank_sum + $density}]
  if {$density > $limit} {
    incr tap_bank_over
  }
  if {[llength $worst] < 5} {
    lappend worst $item
  }
}
puts "densest tap bank bins:"
foreach item $worst {
  lassign $item key density
  puts [format "  %.3f at x %.0f y %.0f um: %s" $density {*}[bin_box $key] [kinds_in $key]]
}

lassign [lindex $worst 0] key density
if {$tap_bank_over > 0} {
  puts [format "FAIL tap bank bins: %d of %d over %.1f, mean %.3f, densest %.3f at x %.0f y %.0f um" \
    $tap_bank_over $tap_bank_bins $limit [expr {$tap_bank_sum / $tap_bank_bins}] $density {*}[bin_box $key]]
  exit 1
}
puts [format "PASS tap bank bins: %d bins, mean %.3f, densest %.3f at x %.0f y %.0f um (limit %.1f)" \
  $tap_bank_bins [expr {$tap_bank_sum / $tap_bank_bins}] $density {*}[bin_box $key] $limit]
