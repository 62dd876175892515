# Cell and clock network lists, which scripts/check_eco.py compares between the
# base and the ECO databases

proc micron {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Cells that pass the clock on, traced from the clock port with propagated
# clocks: tree buffers, clock gates and the macros' leaf buffers. Each line
# gives a cell and its place, or a driver and one pin that it clocks.
proc trace_clock_network {port} {
  set cells {}
  set lines {}
  set queue [list [list "port:$port" [get_nets -of_objects [get_ports $port]]]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      lappend lines "sink $driver $name/[get_property $pin lib_pin_name]"
      if {[dict exists $cells $name]} {
        continue
      }
      set clock_outputs {}
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend clock_outputs $output
        }
      }
      if {![llength $clock_outputs]} {
        continue
      }
      dict set cells $name 1
      lassign [$inst getLocation] x y
      lappend lines "cell $name [[$inst getMaster] getName] [micron $x] [micron $y] [$inst getOrient]"
      foreach output $clock_outputs {
        lappend queue [list $name [get_nets -of_objects $output]]
      }
    }
  }
  return [list $cells $lines]
}

proc write_clock_network {file} {
  lassign [trace_clock_network clk] cells lines
  set out [open $file w]
  puts $out [join [lsort $lines] \n]
  close $out
  return $cells
}

# Every instance with its kind, master, place and orientation
proc write_cell_list {file clock_cells} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $master_name]} {
      set kind tap
    } elseif {[string match FILLER* $master_name]} {
      set kind filler
    } elseif {[string match DECAP* $master_name]} {
      set kind decap
    } elseif {[dict exists $clock_cells $name]} {
      set kind clock
    } elseif {[dict exists $registers $name]} {
      set kind register
    } else {
      set kind cell
    }
    lassign [$inst getLocation] x y
    puts $out "$name $kind $master_name [micron $x] [micron $y] [$inst getOrient]"
  }
  close $out
}

# Pin order of the given ports, from the bottom of the edge up
proc write_pin_list {file bterms} {
  set lines {}
  foreach bterm $bterms {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend lines [list [$bterm getName] [[$box getTechLayer] getName] \
      [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set out [open $file w]
  foreach line [lsort -real -index 3 $lines] {
    puts $out [join $line]
  }
  close $out
}
