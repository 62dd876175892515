# Clock tree, timing repair at both corners

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hold_classes.tcl

read_db $results/place.odb
read_design_constraints
set_flow_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Sign-off wants a buffer between each port and its logic, and placement left
# over 300 ports without one.
buffer_ports -inputs -outputs

# The buffer of each input is kept at its pin. An input's hand-off model
# lumps the pin's net into its capacitance, and on the 1.2 GHz level the 65 um
# nets from link 2's QM descriptor pins to buffers beside the stager made that
# model 7 ps pessimistic, over the top-level trial's allowance. Every pin's
# net is then kept from repair, which would otherwise buffer it again from the
# pin. Hold repair on the global routes did that on two base pins whose
# buffer already stood within 10 um, and put 27 um of wire on them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {hypot($x - $pin_x, $y - $pin_y) < 10.0 * $dbu} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "input buffers: $moved moved to their pins"

# Each macro's clock gate is placed beside the macro's clock pin, where its
# buffer will stand, just outside the macro's halo on the pin's side.
proc beside_pin {iterm master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round(2.5 * $dbu)}]
  set sides [list \
    [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap - [$master getWidth]}] $y \
    [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y \
    [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap - [$master getHeight]}] \
    [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]
  set best {}
  foreach {distance side_x side_y} $sides {
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $side_x $side_y]
    }
  }
  return [lrange $best 1 2]
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macro_clock_gates 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "macro clock: [$inst getName] is clocked by [$gate getName], not a clock gate"
  }
  lassign [beside_pin $pin [$gate getMaster]] x y
  $gate setLocation $x $y
  incr macro_clock_gates
}
puts "macro clock gates: $macro_clock_gates placed beside their macros"
detailed_placement

estimate_parasitics -placement

# Each macro's clock pin is asked for 25 ps ahead of the registers, which the
# tree builds as skew on purpose. Behind its gate and buffer a macro balanced
# with the registers would have little margin, and it came up to 7 ps after
# them once its buffer was made strong. A level may ask for more
# (MACRO_CLOCK_AHEAD_PS).
set macro_clock_ahead 25
if {[info exists ::env(MACRO_CLOCK_AHEAD_PS)]} {
  set macro_clock_ahead $::env(MACRO_CLOCK_AHEAD_PS)
}
set macro_clock_pins [lmap inst $macros {get_pins [$inst getName]/clk}]
set_clock_latency -$macro_clock_ahead $macro_clock_pins

# Inverters are kept out of the tree, so that every tree net has the clock's
# own polarity. Leaves drive 32 pins at most, because the packed pin register
# rows on the east edge left 64-pin leaves at 78 ps of slew.
clock_tree_synthesis -max_skew 40 -max_slew 40 -sink_clustering_size 32 -no_inverters {*}$::clock_tree_options
unset_clock_latency $macro_clock_pins
report_cts -out_file $results/cts_tree.rpt

# Each macro's clock comes through a clock gate of its own, which an ICGx1
# cannot drive into the 25 fF clock pin (about 240 ps of slew at TT). Each
# gate drives a strong buffer beside the pin instead, and whatever the tree put
# between gate and macro goes.
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set macro_pins {}
set macro_gates {}
set removed_buffers 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  set tree_buffers {}
  while {![string match ICG* [[$gate getMaster] getName]]} {
    if {![string match BUF* [[$gate getMaster] getName]]} {
      error "clock tree: [$inst getName] is clocked by [$gate getName], not a buffer or a clock gate"
    }
    lappend tree_buffers $gate
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach buffer $tree_buffers {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output_net ne $gated_net && [llength [$output_net getITerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  $pin disconnect
  incr removed_buffers [llength $tree_buffers]
  if {[llength [$gated_net getITerms]] != 1} {
    error "clock tree: the gate [$gate getName] of [$inst getName] drives other pins"
  }

  set name [string map {.u_macro {} . _ \\ {} [ {} ] {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_clock_buffer]
  set macro_net [odb::dbNet_create $block ${name}_clock]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  lassign [beside_pin $pin [$buffer getMaster]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  lappend macro_pins [$inst getName]/clk
  dict set macro_gates [$inst getName]/clk $gate
}
puts "macro clock: [llength $macros] strong buffers behind their gates, $removed_buffers tree buffers removed"

# Port budgets are taken again from the mean arrival of the built tree.
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_stage_summary tree
proc macro_clock_offsets {pins {quiet 0}} {
  set offsets {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin ($corner)"
      }
      set offset [expr {($early + $late) / 2 - $mean}]
      if {!$quiet} {
        puts [format "macro clock %s: %.1f ps from the registers' mean at %s" $pin $offset $corner]
      }
      if {![dict exists $offsets $pin] || $offset > [dict get $offsets $pin]} {
        dict set offsets $pin $offset
      }
    }
  }
  return $offsets
}

# A macro still behind the registers' mean has its gate moved up the tree one
# buffer level at a time, and a net that takes the gates of late macros gets
# a strong driver, as a net of several macro branches once had an 81 ps slew
# behind a BUFx3. Moved gates load the upper levels with long branches, which
# spread the registers' arrivals by 20 ps more on the base, so this is only
# the fallback to the skew asked of the tree.
proc late_macro_pins {offsets} {
  set late {}
  dict for {pin offset} $offsets {
    if {$offset > 0.0} {
      lappend late $pin
    }
  }
  return $late
}
proc gate_tap_driver {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}
for {set round 1} {$round <= 4} {incr round} {
  set late_pins [late_macro_pins [macro_clock_offsets $macro_pins [expr {$round > 1}]]]
  puts "macro clock round $round: [llength $late_pins] of [llength $macro_pins] macros behind the registers' mean"
  if {![llength $late_pins]} {
    break
  }
  foreach pin $late_pins {
    set gate [dict get $macro_gates $pin]
    set driver [gate_tap_driver $gate]
    if {$driver eq "NULL"} {
      puts "macro clock: $pin is tapped at the root"
      continue
    }
    set upper_net [[$driver findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper_net
  }
  estimate_parasitics -placement

  set strong_drivers {}
  foreach pin [late_macro_pins [macro_clock_offsets $macro_pins 1]] {
    set driver [gate_tap_driver [dict get $macro_gates $pin]]
    if {$driver ne "NULL" && [[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
      dict set strong_drivers [$driver getName] $driver
    }
  }
  dict for {name driver} $strong_drivers {
    puts "macro clock: $name [[$driver getMaster] getName] replaced by BUFx16f_ASAP7_75t_SL"
    replace_cell [get_cells $name] BUFx16f_ASAP7_75t_SL
  }
  estimate_parasitics -placement
}
dict for {pin gate} $macro_gates {
  set_dont_touch [get_cells [$gate getName]]
}
set offsets [macro_clock_offsets $macro_pins]
dict for {pin offset} $offsets {
  if {$offset > 0.0} {
    error [format "macro clock: %s is %.1f ps behind the registers' mean after four rounds" $pin $offset]
  }
}

source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

# Hold is only reported here and repaired on the global routes.
repair_design
repair_timing -setup -setup_margin 10
report_hold_classes $results/cts_hold_classes.rpt 10
detailed_placement
check_placement -verbose

# gate and buffer within 10 um of the macro clock pin
dict for {pin gate} $macro_gates {
  set iterm [[$block findInst [string range $pin 0 end-4]] findITerm clk]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set pin_box [$iterm getBBox]
  foreach cell [list $gate $buffer] {
    set box [$cell getBBox]
    set dx [expr {max(0, max([$pin_box xMin] - [$box xMax], [$box xMin] - [$pin_box xMax]))}]
    set dy [expr {max(0, max([$pin_box yMin] - [$box yMax], [$box yMin] - [$pin_box yMax]))}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    puts [format "macro clock: %s %s %.2f um from %s" [[$cell getMaster] getName] [$cell getName] $distance $pin]
    if {$distance > 10.0} {
      error [format "macro clock: %s stands %.2f um from %s" [$cell getName] $distance $pin]
    }
  }
}
global_connect

# reports
estimate_parasitics -placement
report_cell_usage
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  -scenes slow > $results/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  -scenes fast >> $results/cts_timing.rpt
report_clock_skew >> $results/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_drv.rpt
write_stage_summary cts

write_db $results/cts.odb
write_def $results/cts.def
