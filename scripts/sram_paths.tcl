# Worst slack by kind of path, on a final database with its extracted parasitics at one corner and one mode:
# setup at the slow corner, hold at the fast one. The SRAM has a typical view only, which the SDC derates by
# 10% at every corner; the paths that start at an SRAM's clock pin (read data) or end at its inputs (address,
# data, selects, masks) rest on that estimate, so they are given apart from the register-to-register and port
# paths, once with the SDC's derate and once with the SRAM's arcs at the view's own delays.
# Environment: SRAM_PATHS_LIBS, SRAM_PATHS_DB, SRAM_PATHS_SPEF, SRAM_PATHS_SDC (a mode's SDC),
# SRAM_PATHS_CHECK (setup or hold), SRAM_PATHS_TAG (names the line).
foreach library $::env(SRAM_PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(SRAM_PATHS_DB)
read_spef $::env(SRAM_PATHS_SPEF)
set ::clock_tree_built 1
source $::env(SRAM_PATHS_SDC)

set check $::env(SRAM_PATHS_CHECK)
switch $check {
  setup {set delay max; set side -late; set estimated 1.10}
  hold {set delay min; set side -early; set estimated 0.90}
  default {error "SRAM_PATHS_CHECK is $check, not setup or hold"}
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] != 7} {
  error "[llength $srams] SRAMs found, not 7"
}
set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne $sram_master} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  error "no register found"
}

# the worst slack of the paths that the arguments select, or an error when none is constrained
proc worst {args} {
  set ends [find_timing_paths -path_delay $::delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained path for $args"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "no constrained path for $args (slack $slack)"
  }
  return $slack
}

set kinds [list \
  all {} \
  "register to register" [list -from $registers -to $registers] \
  "SRAM read data" [list -from $srams] \
  "SRAM inputs" [list -to $srams] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]]]
set figures {}
foreach {kind selection} $kinds {
  dict set figures $kind [worst {*}$selection]
}
# the SRAM's arcs at the view's own delays
set_timing_derate $side 1.0 -cell_delay [get_lib_cells */$sram_master]
dict set figures "SRAM read data, underated" [worst -from $srams]
dict set figures "SRAM inputs, underated" [worst -to $srams]

set text {}
foreach kind [dict keys $figures] {
  lappend text [format "%s %+.3f" $kind [dict get $figures $kind]]
}
puts "sram paths: $::env(SRAM_PATHS_TAG) $check (ns; SRAM arcs derated by $estimated): [join $text {, }]"
