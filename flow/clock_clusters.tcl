# Clusters of clock sinks, shared by the tree's first step (flow/cts_trunk.tcl: the staging gates' clones)
# and its last (flow/cts_post.tcl: the leaf buffers). An item is {object x y}, x and y in um. A cluster's
# load is estimated with the kit update's 15% more wire capacitance: 2.44 fF a clock pin and 0.21 fF/um over
# 1.2 times the half-perimeter.

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc cluster_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cluster_fits {items span_um load_ff} {
  set span [cluster_span $items]
  set load [expr {2.44 * [llength $items] + 0.21 * 1.2 * $span}]
  return [expr {$span <= $span_um && $load <= $load_ff}]
}

proc distance {item point} {
  return [expr {abs([lindex $item 1] - [lindex $point 0]) + abs([lindex $item 2] - [lindex $point 1])}]
}

# k-means from the farthest points, so that the result does not depend on the order of the registers
proc kmeans {items count} {
  set middle [centre $items]
  set first [lindex [lsort -real -index 1 [lmap item $items {list $item [distance $item $middle]}]] end 0]
  set centres [list [lrange $first 1 2]]
  while {[llength $centres] < $count} {
    set far {}
    foreach item $items {
      lappend far [list $item [tcl::mathfunc::min {*}[lmap point $centres {distance $item $point}]]]
    }
    lappend centres [lrange [lindex [lsort -real -index 1 $far] end 0] 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set parts [lrepeat [llength $centres] {}]
    foreach item $items {
      set distances [lmap point $centres {distance $item $point}]
      set best [lsearch -exact -real $distances [tcl::mathfunc::min {*}$distances]]
      lset parts $best [concat [lindex $parts $best] [list $item]]
    }
    set filled {}
    foreach part $parts {
      if {[llength $part] > 0} {
        lappend filled $part
      }
    }
    set parts $filled
    set moved [lmap part $parts {centre $part}]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $parts
}

# the fewest k-means clusters that each fit
proc clusters {items span_um load_ff} {
  set count 1
  while {1} {
    set parts [kmeans $items $count]
    set fits 1
    foreach part $parts {
      if {![cluster_fits $part $span_um $load_ff]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $parts
    }
    incr count
  }
}

