# Steps that the ECO rounds repeat

set step_began [clock seconds]
set step_times {}

proc step_done {label} {
  set now [clock seconds]
  lappend ::step_times [format "eco time: %s %d s" $label [expr {$now - $::step_began}]]
  puts [lindex $::step_times end]
  set ::step_began $now
}

# Worst setup and hold of each port group. Setup is read at the slow corner
# and hold at the fast one.
proc port_group_lines {} {
  set lines {}
  foreach group {phy_inputs phy_outputs dma_inputs dma_outputs} {
    set setup [lindex [find_timing_paths -path_group $group -path_delay max -scenes slow \
      -group_path_count 1 -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_group $group -path_delay min -scenes fast \
      -group_path_count 1 -sort_by_slack] 0]
    lappend lines [format "%s: setup %.1f ps at %s, hold %.1f ps at %s" $group \
      [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
      [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
  }
  return $lines
}

# Paths of the TX DMA ports under the given slack, one for each endpoint:
# setup at the slow corner (max) or hold at the fast one (min)
proc dma_paths {delay slack} {
  set scene [expr {$delay eq "max" ? "slow" : "fast"}]
  set paths {}
  foreach group {dma_inputs dma_outputs} {
    lappend paths {*}[find_timing_paths -path_group $group -path_delay $delay -scenes $scene \
      -slack_max $slack -group_path_count 10000 -endpoint_path_count 1]
  }
  puts "eco repair: [llength $paths] TX DMA endpoints under $slack ps of $delay slack"
  return $paths
}

# the logic cells of the given paths, registers aside
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![is_register $inst]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

proc endpoint_nets {paths} {
  set nets {}
  foreach path $paths {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_property $path endpoint]]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Instances that are new, resized or moved since a snapshot, fillers aside
proc changed_instances {states} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $states $name] || [dict get $states $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

proc passes_signal {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc is_register {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {[[$inst getMaster] isBlock] || $cell eq "" || [get_property $cell is_sequential]}]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $insts]
  if {!$count} {
    error "eco: a port path ends in no cell"
  }
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# The buffers and inverters between a port and the first cell that does more
# than pass the signal on, each with one load, ordered from the pin inwards,
# and the place of that far end.
proc port_path {bterm link} {
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    while {1} {
      set loads [signal_loads $net]
      if {[llength $loads] != 1 || ![passes_signal [lindex $loads 0]]} {
        break
      }
      set inst [lindex $loads 0]
      lappend cells $inst
      set net [[signal_output $inst] getNet]
    }
    set ends [signal_loads $net]
    # A gate at the end of the path was placed beside the old pin. It goes
    # where its own loads are, and the path's buffers lead to it there.
    if {[llength $ends] == 1 && ![is_register [lindex $ends 0]]} {
      set gate [lindex $ends 0]
      lappend cells $gate
      set ends [signal_loads [[signal_output $gate] getNet]]
    }
  } else {
    # the port's own net has the port alone as its load, and each net
    # further in has one cell of the path
    set port_net $net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco: [$bterm getName] has no driver"
      }
      set inst [$driver getInst]
      set at_port [expr {$net eq $port_net}]
      if {[llength [signal_loads $net]] != !$at_port || [llength [$net getBTerms]] != $at_port
          || ![passes_signal $inst]} {
        break
      }
      lappend cells $inst
      set net [[signal_input $inst] getNet]
    }
    set ends [list $inst]
  }
  lassign [centre $ends] end_x end_y
  return [dict create name [$bterm getName] link $link cells $cells end_x $end_x end_y $end_y]
}

# Each TX DMA port must have one shape, on M4 or M6, at the east edge between
# the given heights.
proc check_dma_pins {bottom top} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_right [[$block getDieArea] xMax]
  set faults 0
  foreach bterm [$block getBTerms] {
    if {![string match dma* [$bterm getName]]} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      puts "eco pins: [$bterm getName] has [llength $boxes] shapes"
      incr faults
      continue
    }
    set box [lindex $boxes 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$box getTechLayer] getName] ni {M4 M6} || [$box xMax] != $die_right || $y < $bottom || $y > $top} {
      puts "eco pins: [$bterm getName] on [[$box getTechLayer] getName] at ([expr {[$box xMax] / double($dbu)}], $y)"
      incr faults
    }
  }
  if {$faults} {
    error "eco pins: $faults TX DMA pins are not where they belong"
  }
}

# The detailed placer keeps every cell out of a region that it does not
# belong to, so a cell joins the group of the region that it stands in, and
# leaves any other.
proc join_region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside NULL
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        set inside $region
      }
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && ($inside eq "NULL" || [$group getRegion] ne $inside)} {
    $group removeInst $inst
    set group NULL
  }
  if {$inside ne "NULL" && $group eq "NULL"} {
    [lindex [$inside getGroups] 0] addInst $inst
  }
}

# Fillers and decaps near each cell to be placed are taken out, every other
# cell is locked, and the detailed placer places the given cells alone. The
# cells go to their targets first, where given.
set fillers_removed 0

proc place_moved_cells {insts targets} {
  set block [ord::get_db_block]
  set row_height 270
  set window_x 4000
  set window_y [expr {2 * $row_height}]
  set bin 5000

  set fill_bins {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend fill_bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $row_height}]] $inst
    }
  }

  set free {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $targets $name]} {
      $inst setLocation {*}[dict get $targets $name]
    }
    $inst setPlacementStatus PLACED
    join_region $inst
    dict set free $name 1

    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $window_x}]
    set x_high [expr {[$box xMax] + $window_x}]
    set y_low [expr {[$box yMin] - $window_y}]
    set y_high [expr {[$box yMax] + $window_y}]
    for {set column [expr {$x_low / $bin - 1}]} {$column <= $x_high / $bin} {incr column} {
      for {set row [expr {$y_low / $row_height - 1}]} {$row <= $y_high / $row_height} {incr row} {
        if {![dict exists $fill_bins [list $column $row]]} {
          continue
        }
        set kept {}
        foreach fill [dict get $fill_bins [list $column $row]] {
          set fill_box [$fill getBBox]
          if {[$fill_box xMax] > $x_low && [$fill_box xMin] < $x_high
              && [$fill_box yMax] > $y_low && [$fill_box yMin] < $y_high} {
            odb::dbInst_destroy $fill
            incr ::fillers_removed
          } else {
            lappend kept $fill
          }
        }
        dict set fill_bins [list $column $row] $kept
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distances {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $targets $name]} {
      lassign [dict get $targets $name] x y
      lassign [$inst getLocation] placed_x placed_y
      lappend distances [list $name [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
    }
  }
  set distances [lsort -real -decreasing -index 1 $distances]
  foreach entry [lrange $distances 0 4] {
    puts [format "eco placement: %s placed %.1f um from its target" {*}$entry]
  }
  puts [format "eco placement: %d cells placed, %d fillers and decaps taken out so far" \
    [llength $insts] $::fillers_removed]
}

# Wires of every net on the given cells and ports go, so that the router
# routes them anew.
proc destroy_changed_wires {insts bterms} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach bterm $bterms {
    dict set nets [[$bterm getNet] getName] [$bterm getNet]
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco wires: $destroyed of [dict size $nets] nets to be routed again"
  return [dict values $nets]
}

# Repair may change the given cells and buffer the nets on them and the
# given nets. Every other cell and net, the clock network among them, is kept
# as it is.
proc keep_all_but {free_insts free_net_list} {
  set block [ord::get_db_block]
  set free_cells {}
  set free_nets {}
  foreach inst $free_insts {
    dict set free_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net $free_net_list {
    dict set free_nets [$net getName] 1
  }
  set ::kept_before {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend ::kept_before $inst
    } elseif {![dict exists $free_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend ::kept_before $net
    } elseif {![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "eco repair: [dict size $free_cells] cells and [dict size $free_nets] nets open to repair"
}

proc release_all {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach object $::kept_before {
    $object setDoNotTouch 1
  }
}

# Fillers and decaps go back into the gaps, the changed nets are routed, and
# the result is extracted.
set fill_round 0

proc fill_and_route {{prefix {}}} {
  incr ::fill_round
  if {$prefix eq ""} {
    set prefix ECO_FILLER_${::fill_round}_
  }
  set fillers {}
  foreach vt {R L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement -prefix $prefix $fillers
  global_connect

  detailed_route -output_drc $::results/eco_route_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $::results/eco_route_drc_check.rpt
  set report [open $::results/eco_route_drc_check.rpt]
  set ::drc_count [regexp -all {violation type} [read $report]]
  close $report

  extract_routed
}

proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
