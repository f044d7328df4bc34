# Timing figures of one database under one SDC at one corner, for the comparison of a view SDC with its
# mode's own SDC (views/compare_check.tcl): the worst setup and hold slack, and the number of endpoints that
# setup and hold constrain. VIEWS_COMPARE_KIND is "mode" for the mode's SDC, which is sourced on the built
# tree as the flow and sign-off source it, or "view" for a view SDC, which is read as an integrator reads it.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set kind $::env(VIEWS_COMPARE_KIND)
set sdc $::env(VIEWS_COMPARE_SDC)
if {$kind eq "mode"} {
  set ::clock_tree_built 1
  source $sdc
} elseif {$kind eq "view"} {
  read_sdc $sdc
} else {
  error "VIEWS_COMPARE_KIND is $kind, not mode or view"
}

# Every constrained endpoint with its worst path, for setup and for hold. The timer's pin slack property
# leaves out some internal endpoints of a path delay without -to (a gate input behind a constant) after a
# read_sdc, so the path ends are counted instead.
proc path_ends {delay} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}
set setup_ends [path_ends max]
set hold_ends [path_ends min]
if {[dict size $setup_ends] == 0 || [dict size $hold_ends] == 0} {
  error "no constrained endpoint under $sdc"
}
set setup [tcl::mathfunc::min {*}[dict values $setup_ends]]
set hold [tcl::mathfunc::min {*}[dict values $hold_ends]]
set setup_endpoints [dict size $setup_ends]
set hold_endpoints [dict size $hold_ends]
set endpoints [lsort -unique [concat [dict keys $setup_ends] [dict keys $hold_ends]]]

set channel [open $::env(VIEWS_OUT).endpoints w]
foreach pin $endpoints {
  puts $channel "$pin [dict exists $setup_ends $pin] [dict exists $hold_ends $pin]"
}
close $channel

set channel [open $::env(VIEWS_OUT) w]
puts $channel [list sdc $sdc kind $kind endpoints [llength $endpoints] setup_endpoints $setup_endpoints \
  hold_endpoints $hold_endpoints setup_ns $setup hold_ns $hold]
close $channel
puts [format "views: %s SDC %s: %d endpoints, %d constrained for setup, %d for hold, worst setup %+.4f ns, hold %+.4f ns" \
  $kind $sdc [llength $endpoints] $setup_endpoints $hold_endpoints $setup $hold]
