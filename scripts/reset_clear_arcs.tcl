# Paths of the resets' assertion through the asynchronous clear and preset arcs, which neither the flow nor
# sign-off times (OpenSTA times them only with sta_preset_clear_arcs_enabled), on a final database with its
# extracted parasitics at one corner, in the func mode: the worst setup slack from the second stage of each
# reset synchronizer with the arcs off and on, the count of endpoints under zero with them on, and the worst
# ten. A report for design review W4, not a check: the reset holds the flops at those ends in a state that
# nothing reads before the release (doc/design_review.rst, W4).
# Environment: CLEAR_ARCS_LIBS, CLEAR_ARCS_DB, CLEAR_ARCS_SPEF, CLEAR_ARCS_SDC, CLEAR_ARCS_TAG.
foreach library $::env(CLEAR_ARCS_LIBS) {
  read_liberty $library
}
read_db $::env(CLEAR_ARCS_DB)
read_spef $::env(CLEAR_ARCS_SPEF)
set ::clock_tree_built 1
source $::env(CLEAR_ARCS_SDC)

set stages [get_cells -hierarchical *reset_stage2*]
if {[llength $stages] != 3} {
  error "[llength $stages] reset synchronizer second stages found, not 3: [lmap cell $stages {get_full_name $cell}]"
}

proc worst {} {
  set ends [find_timing_paths -from $::stages -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained path from the reset synchronizers"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "no constrained path from the reset synchronizers (slack $slack)"
  }
  return $slack
}

set off [worst]
set sta_preset_clear_arcs_enabled 1
set on [worst]
set ends [find_timing_paths -from $stages -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
puts [format "reset clear arcs: %s: worst slack %+.3f ns with the clear arcs off, %+.3f ns with them on, %d endpoints\
  under zero" $::env(CLEAR_ARCS_TAG) $off $on [llength $ends]]
foreach path [lrange $ends 0 9] {
  puts [format "reset clear arcs:   %+.3f ns at %s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
