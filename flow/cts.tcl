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
detailed_placement

# Inverters are kept out of the tree, so that every tree net has the clock's
# own polarity. Leaves drive 32 pins at most, because the packed pin register
# rows on the east edge left 64-pin leaves at 78 ps of slew.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40 -max_slew 40 -sink_clustering_size 32 -no_inverters
report_cts -out_file $results/cts_tree.rpt

# The tree gives each macro a leaf buffer of its own. Each of these buffers
# is moved up to the net one level higher, which clocks its macro one buffer
# stage (up to some 30 ps) ahead of the registers. That meets most of the hold
# at the macro inputs and gives the read paths the same time.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    if {[llength [$leaf getITerms]] != 2} {
      error "clock tree: [$inst getName] shares its leaf net [$leaf getName]"
    }
    set input [$leaf_buffer findITerm A]
    set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    set upper_net [$upper getNet]
    $input disconnect
    $input connect $upper_net
    set_dont_touch [get_cells [$leaf_buffer getName]]
    lappend macro_pins [$inst getName]/clk
    dict set macro_drivers [$inst getName]/clk [[$upper_net getFirstOutput] getInst]
  }
}

# Port budgets are taken again from the mean arrival of the built tree.
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_stage_summary tree
proc macro_clock_offsets {pins} {
  set mean [mean_clock_arrival clk slow]
  set offsets {}
  foreach pin $pins {
    set offset [expr {[get_property [get_pins $pin] arrival_max_rise] / 1.05 - $mean}]
    puts [format "macro clock %s: %.1f ps from the registers' mean at slow" $pin $offset]
    dict set offsets $pin $offset
  }
  return $offsets
}
set offsets [macro_clock_offsets $macro_pins]

# A net that takes several macro leaf buffers can have a weak driver. In the
# compact level one BUFx3 took four of them at 81 ps of slew, and ten macros
# were clocked up to 29 ps after the registers, so hold repair had to delay
# 86 macro inputs. Such a driver is replaced by a strong buffer.
set late_drivers {}
foreach pin $macro_pins {
  if {[dict get $offsets $pin] > 0.0} {
    set driver [dict get $macro_drivers $pin]
    dict set late_drivers [$driver getName] $driver
  }
}
dict for {name driver} $late_drivers {
  puts "macro clock: $name [[$driver getMaster] getName] replaced by BUFx16f_ASAP7_75t_SL"
  replace_cell [get_cells $name] BUFx16f_ASAP7_75t_SL
}
if {[dict size $late_drivers]} {
  estimate_parasitics -placement
  macro_clock_offsets $macro_pins
}

source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

# Hold is only reported here and repaired on the global routes.
repair_design
repair_timing -setup -setup_margin 10
report_hold_classes $results/cts_hold_classes.rpt 10
detailed_placement
check_placement -verbose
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
