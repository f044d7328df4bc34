# registers and capture cells beside the SRAM pins
# Global placement weighs wire length only, so a register between a far source and a macro pin can land
# anywhere on the way. In run 07 the chip buffers' write data registers stood 450 to 530 um from their
# pins, and the nets came down the channel on met4 and broke the antenna rule at the pins. Read data was
# captured up to 1.4 mm away, and the first repair buffer, 100 um out, left no room for the kit update's
# extra wire capacitance. The cells are moved here, before the chains are stitched by location, and
# detailed placement legalizes them with the rest.
# the hook is sourced inside a procedure, so the procedures below share these as globals
global block dbu sram_master buffer_master site site_width row_height core keep_out near_distance input_pins
global output_pins macro_boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# Rows stop 5 um from each macro (flow/tapcell.tcl). The extra 0.5 um keeps clear of the trimmed row ends.
set keep_out [expr {round(5.5 * $dbu)}]
set near_distance [expr {20 * $dbu}]
set input_pins {^(din0|addr0|addr1|wmask0|csb0|csb1|web0)\[?}
set output_pins {^(dout0|dout1)\[?}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc is_diode {iterm} {
  string match *__diode_* [[[$iterm getInst] getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the macro edge that a pin sits on
proc pin_side {pin_box macro_box} {
  set distances [list \
    south [expr {abs([$pin_box yMin] - [$macro_box yMin])}] \
    north [expr {abs([$macro_box yMax] - [$pin_box yMax])}] \
    west [expr {abs([$pin_box xMin] - [$macro_box xMin])}] \
    east [expr {abs([$macro_box xMax] - [$pin_box xMax])}]]
  set side south
  set best 1e18
  foreach {name distance} $distances {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

proc overlaps {x0 y0 x1 y1 box_list} {
  foreach box $box_list {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Moves inst to the first free spot beside a pin, stepping away from the macro row by row on the north
# and south edges and cell by cell on the west and east edges.
proc place_beside {inst pin_box macro_box} {
  global core keep_out row_height site_width macro_boxes
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set side [pin_side $pin_box $macro_box]
  lassign [box_center $pin_box] pin_x pin_y
  set keep_outs {}
  foreach box $macro_boxes {
    lappend keep_outs [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
  set core_y0 [$core yMin]
  set snap_x [expr {max([$core xMin], min([$core xMax] - $width, \
    [$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width))}]
  for {set step 0} {$step < 40} {incr step} {
    switch $side {
      south {
        set y [expr {$core_y0 + (([$macro_box yMin] - $keep_out - $core_y0) / $row_height - 1 - $step) * $row_height}]
        set x $snap_x
      }
      north {
        set y [expr {$core_y0 + (([$macro_box yMax] + $keep_out - $core_y0 + $row_height - 1) / $row_height + $step) * $row_height}]
        set x $snap_x
      }
      west {
        set y [expr {$core_y0 + (($pin_y - $core_y0) / $row_height) * $row_height}]
        set x [expr {[$core xMin] + (([$macro_box xMin] - $keep_out - $width - [$core xMin]) / $site_width) * $site_width - $step * ($width + $site_width)}]
      }
      east {
        set y [expr {$core_y0 + (($pin_y - $core_y0) / $row_height) * $row_height}]
        set x [expr {[$core xMin] + (([$macro_box xMax] + $keep_out - [$core xMin] + $site_width - 1) / $site_width) * $site_width + $step * ($width + $site_width)}]
      }
    }
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    if {$x < [$core xMin] || $x1 > [$core xMax] || $y < [$core yMin] || $y1 > [$core yMax]} {
      break
    }
    if {[overlaps $x $y $x1 $y1 $keep_outs] || [overlaps $x $y $x1 $y1 $::placed_boxes]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::placed_boxes [list $x $y $x1 $y1]
    return 1
  }
  utl::warn FLW 901 "no spot beside [$inst getName] near its SRAM pin"
  return 0
}

# Inserts a buffer at the pin, which then drives the rest of the net.
proc buffer_at_pin {pin_iterm macro_box} {
  global block buffer_master
  set index [incr ::sram_buffer_index]
  set buffer [odb::dbInst_create $block $buffer_master "sram_pin_buffer_$index"]
  set net [$pin_iterm getNet]
  set pin_net [odb::dbNet_create $block "sram_pin_net_$index"]
  if {[$pin_iterm isInputSignal]} {
    $pin_iterm disconnect
    $pin_iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
  } else {
    foreach load [net_loads $net] {
      $load disconnect
      $load connect $pin_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
  }
  place_beside $buffer [$pin_iterm getBBox] $macro_box
}

set ::placed_boxes {}
set ::sram_buffer_index 0
set moved_registers 0
set moved_ties 0
set moved_captures 0
set skipped 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} {
    continue
  }
  set macro_box [$macro getBBox]

  # input registers and tie cells
  # A driver that serves pins of this macro only is moved beside the first of them. Any other driver, such
  # as a register that also feeds the capture enable, stays and gets a buffer at the pin.
  set done {}
  foreach pin_iterm [$macro getITerms] {
    set pin [[$pin_iterm getMTerm] getName]
    set net [$pin_iterm getNet]
    if {![regexp $input_pins $pin] || $net eq "NULL" || $net in $done} {
      continue
    }
    lappend done $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      incr skipped
      continue
    }
    set driver_inst [$driver getInst]
    set tie [string match *__conb_* [[$driver_inst getMaster] getName]]
    # a scan link to the next register does not count, since the chains are stitched by location later
    set macro_only 1
    foreach load [net_loads $net] {
      if {[$load getInst] ne $macro && [[$load getMTerm] getName] ne "SCD"} {
        set macro_only 0
      }
    }
    if {!$macro_only || !([is_register $driver_inst] || $tie)} {
      buffer_at_pin $pin_iterm $macro_box
      continue
    }
    # a tie cell whose other output serves other cells stays
    if {$tie} {
      foreach other [$driver_inst getITerms] {
        set other_net [$other getNet]
        if {[$other isOutputSignal] && $other_net ne "NULL" && $other_net ne $net} {
          foreach load [net_loads $other_net] {
            if {[$load getInst] ne $macro} {
              set macro_only 0
            }
          }
        }
      }
      if {!$macro_only} {
        buffer_at_pin $pin_iterm $macro_box
        continue
      }
    }
    if {[place_beside $driver_inst [$pin_iterm getBBox] $macro_box]} {
      if {$tie} {
        incr moved_ties
      } else {
        incr moved_registers
      }
    }
  }

  # read data capture
  # A read data net with a load more than 20 um from the pin takes its capture cells beside the pin: the
  # chain of single-load gates (the capture enable's nand pair) up to the register's D input, and the
  # register. A net with several loads gets a buffer at the pin.
  foreach pin_iterm [$macro getITerms] {
    set pin [[$pin_iterm getMTerm] getName]
    set net [$pin_iterm getNet]
    if {![regexp $output_pins $pin] || $net eq "NULL"} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [box_center [$pin_iterm getBBox]] pin_x pin_y
    set far 0
    foreach load $loads {
      lassign [box_center [$load getBBox]] load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $near_distance} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    if {[llength $loads] > 1} {
      buffer_at_pin $pin_iterm $macro_box
      continue
    }
    set chain {}
    set load [lindex $loads 0]
    for {set depth 0} {$depth < 4} {incr depth} {
      set inst [$load getInst]
      lappend chain $inst
      if {[is_register $inst]} {
        break
      }
      set output_net ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output_net [$other getNet]
        }
      }
      if {$output_net eq "" || $output_net eq "NULL" || [llength [net_loads $output_net]] != 1} {
        break
      }
      set load [lindex [net_loads $output_net] 0]
    }
    foreach inst $chain {
      place_beside $inst [$pin_iterm getBBox] $macro_box
    }
    incr moved_captures
  }
}
puts "sram pins: $moved_registers registers, $moved_ties tie cells and $moved_captures read captures moved,\
  [set ::sram_buffer_index] buffers added, $skipped pins without a driver"
