# Compares each view SDC with its mode's own SDC on the same database, read back with the view's SPEF at the
# view's corner (views/compare_sdc.tcl wrote the figures): the worst setup and hold slack must agree within
# 1 ps, and the endpoints that setup and hold constrain must be the same in number.
# Arguments: the folder of figures, the corners, the modes.
lassign $argv folder corners modes
set failures 0
set tolerance 0.001

proc read_figures {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path r]
  set figures [string trim [read $channel]]
  close $channel
  return $figures
}

# constrained endpoints, one line each: pin, setup constrained (0 or 1), hold constrained
proc read_endpoints {path} {
  set ends {}
  if {[file exists $path]} {
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
      if {[llength $line] == 3} {
        dict set ends [lindex $line 0] [lrange $line 1 2]
      }
    }
    close $channel
  }
  return $ends
}

foreach mode $modes {
  foreach corner $corners {
    set name "sdc comparison ${mode} $corner"
    set mode_figures [read_figures $folder/${mode}_$corner.mode.txt]
    set view_figures [read_figures $folder/${mode}_$corner.view.txt]
    if {[llength $mode_figures] == 0 || [llength $view_figures] == 0} {
      puts "FAIL $name: figures missing in $folder"
      incr failures
      continue
    }
    set misses {}
    foreach key {setup_ns hold_ns} {
      set a [dict get $mode_figures $key]
      set b [dict get $view_figures $key]
      if {abs($a - $b) > $tolerance} {
        lappend misses [format "%s %+.4f against %+.4f" $key $b $a]
      }
    }
    foreach key {setup_endpoints hold_endpoints} {
      set a [dict get $mode_figures $key]
      set b [dict get $view_figures $key]
      if {$a != $b} {
        lappend misses "$key $b against $a"
      }
    }
    set text [format "view SDC against the mode's: setup %+.4f / %+.4f ns, hold %+.4f / %+.4f ns, %d / %d and %d / %d constrained endpoints" \
      [dict get $view_figures setup_ns] [dict get $mode_figures setup_ns] \
      [dict get $view_figures hold_ns] [dict get $mode_figures hold_ns] \
      [dict get $view_figures setup_endpoints] [dict get $mode_figures setup_endpoints] \
      [dict get $view_figures hold_endpoints] [dict get $mode_figures hold_endpoints]]
    if {[llength $misses]} {
      puts "FAIL $name: $text; [join $misses {; }]"
      set mode_ends [read_endpoints $folder/${mode}_$corner.mode.txt.endpoints]
      set view_ends [read_endpoints $folder/${mode}_$corner.view.txt.endpoints]
      set shown 0
      foreach pin [lsort [dict keys [dict merge $mode_ends $view_ends]]] {
        set a [expr {[dict exists $mode_ends $pin] ? [dict get $mode_ends $pin] : "0 0"}]
        set b [expr {[dict exists $view_ends $pin] ? [dict get $view_ends $pin] : "0 0"}]
        if {$a ne $b && [incr shown] <= 5} {
          puts "  $pin: setup and hold constrained $b under the view SDC, $a under the mode's"
        }
      }
      incr failures
    } else {
      puts "PASS $name: $text"
    }
  }
}
if {$failures} {
  puts "FAIL sdc comparison in $folder: $failures failed"
  exit 1
}
puts "PASS sdc comparison in $folder"
