set corner $::env(SKEW_CORNER)
set limit 0.6
set margin 0.45

proc fail {message} {
  puts "FAIL core_clk skew $::corner: $message"
  exit 1
}

# inputs
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
  fail "unknown corner (one of [dict keys $roles])"
}
set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set inputs [concat [list $::env(CHECK_ODB) $cell_library $::env(RCX_RULES)] $::env(ADDITIONAL_LIBS)]
foreach file $inputs {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}

# one corner in this session
# The SRAM has a typical view only, which every corner reads.
read_liberty $cell_library
foreach file $::env(ADDITIONAL_LIBS) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# clocks
# The clocks and their port drivers are those of the SDC. Its derates and port budgets are left out, so
# that the skew is the tree's own, and early and late arrivals are equal.
create_clock -name core_clk -period 13.0208 [get_ports core_clk]
create_clock -name port_clk -period 50.0 [get_ports port_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_clk port_clk}]
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(SKEW_SPEF)
  file mkdir [file dirname $spef]
  # via resistances in ohms per cut, as sign-off sets them before its extraction
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires with [file tail $::env(RCX_RULES)] and sign-off's via resistances"
} elseif {[grt::have_routes]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes, since the database has no detailed routing"
} elseif {[info exists ::env(SKEW_ESTIMATE)] && $::env(SKEW_ESTIMATE) eq "placement"} {
  # the tree step's database, asked for by name, with the clock wire RC that the tree step uses
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/clock_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with flow/clock_rc.tcl (SKEW_ESTIMATE), since the database has no routes"
} else {
  fail "the database has neither detailed nor global routes"
}
puts "parasitics $corner: $parasitics"
puts "clocks $corner: core_clk and port_clk at their ports, propagated, without the SDC's derates"

# A pin property read before the timer's first update crashes openroad.
report_wns > /dev/null

# sinks
# Every register clock pin and every SRAM clock pin, at the edge that it captures on. The SRAMs register
# their inputs at the rising edge, so they count at that edge although the timer lists them with the
# falling one. An SRAM clock pin behind its port's clock gate counts like the others.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend sram_pins [$inst getName]/clk0 [$inst getName]/clk1
  }
}
if {[llength $sram_pins] == 0} {
  fail "no SRAM clock pins"
}

proc sinks {clock} {
  set found {}
  foreach name $::sram_pins {
    foreach reaching [get_property [get_pins $name] clocks] {
      if {[get_name $reaching] eq $clock} {
        dict set found $name {rise sram}
      }
    }
  }
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {![dict exists $found [get_full_name $pin]]} {
      dict set found [get_full_name $pin] {rise register}
    }
  }
  foreach pin [all_registers -clock_pins -fall_clock $clock] {
    if {![dict exists $found [get_full_name $pin]]} {
      dict set found [get_full_name $pin] {fall register}
    }
  }
  return $found
}

# earliest, latest and mean arrival
proc arrivals {clock} {
  set kinds {}
  set earliest ""
  set latest ""
  set sum 0.0
  dict for {name sink} [sinks $clock] {
    lassign $sink edge kind
    dict incr kinds $kind
    set arrival [get_property [get_pins $name] arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no $edge arrival of $clock at $name"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    set sum [expr {$sum + $arrival}]
  }
  set count [tcl::mathop::+ 0 {*}[dict values $kinds]]
  if {$count == 0} {
    fail "$clock reaches no register"
  }
  return [list $count $kinds $earliest $latest [expr {$sum / $count}]]
}

lassign [arrivals core_clk] count kinds earliest latest mean
set registers [expr {[dict exists $kinds register] ? [dict get $kinds register] : 0}]
set srams [expr {[dict exists $kinds sram] ? [dict get $kinds sram] : 0}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "core_clk %s (%s): %d sinks, %d register and %d of %d SRAM clock pins" \
  $corner [dict get $roles $corner] $count $registers $srams [llength $sram_pins]]
puts [format "  earliest %.3f ns at %s" {*}$earliest]
puts [format "  latest   %.3f ns at %s" {*}$latest]
puts [format "  insertion delay (mean arrival) %.3f ns" $mean]
if {$srams != [llength $sram_pins]} {
  fail "[expr {[llength $sram_pins] - $srams}] SRAM clock pins not on core_clk"
}
set sram_arrivals [lsort -real -index 0 [lmap name $sram_pins {list [get_property [get_pins $name] arrival_max_rise] $name}]]
puts [format "  SRAM clock pins %.3f ns at %s to %.3f ns at %s" {*}[lindex $sram_arrivals 0] {*}[lindex $sram_arrivals end]]
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "%s core_clk skew %s: %.3f ns (limit %.2f ns), %s the plan's ECO margin of %.2f ns" \
  $verdict $corner $skew $limit [expr {$skew <= $margin ? "within" : "over"}] $margin]

# port_clk, for information
lassign [arrivals port_clk] port_count port_kinds port_earliest port_latest port_mean
puts [format "INFO port_clk %s: %d sinks, earliest %.3f ns at %s, latest %.3f ns at %s, skew %.3f ns, insertion delay %.3f ns" \
  $corner $port_count {*}$port_earliest {*}$port_latest [expr {[lindex $port_latest 0] - [lindex $port_earliest 0]}] \
  $port_mean]

if {$verdict ne "PASS"} {
  exit 1
}
