# Placement: first placement, scan stitching, timing-driven placement, repair

source [file dirname [info script]]/setup.tcl

read_db $results/floorplan.odb
read_design_constraints
set_flow_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set placement_density $::env(PLACE_DENSITY)

# A quick placement gives the flops' places for the chain order.
global_placement -density $placement_density

# Link 2's stager decodes the descriptor's AC, length and valid in the cycle
# after their pin registers, so those 17 registers go to the stager's length
# registers before the chains are ordered, and again after the timing-driven
# placement if it pulled one more than 20 um away. Left to the placer, one
# stood 67 um away in the 1.2 GHz level, tied there by its scan neighbours,
# and another 69 um away in the base after the timing-driven placement.
proc descriptor_registers_to_stager {limit_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length_registers {}
  set descriptor_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {g_link\[2\].u_link.u_stager.entry_length_q*} $name]} {
      lappend length_registers $inst
    } elseif {[regexp {^g_link\[2\]\.u_desc_pin\.(out_data\[(\d+)\]|out_valid)(\$|$)} $name -> field bit]
              && ($bit eq "" || $bit < 16)} {
      lappend descriptor_registers $inst
    }
  }
  if {[llength $descriptor_registers] != 17 || ![llength $length_registers]} {
    error "place: [llength $descriptor_registers] of link 2's 17 descriptor registers and\
      [llength $length_registers] stager length registers found"
  }
  set length_x 0
  set length_y 0
  foreach inst $length_registers {
    lassign [$inst getLocation] x y
    incr length_x $x
    incr length_y $y
  }
  set length_x [expr {$length_x / [llength $length_registers]}]
  set length_y [expr {$length_y / [llength $length_registers]}]
  set moved 0
  foreach inst $descriptor_registers {
    lassign [$inst getLocation] x y
    if {hypot($x - $length_x, $y - $length_y) > $limit_um * $dbu} {
      $inst setLocation $length_x $length_y
      incr moved
    }
  }
  puts "descriptor registers: $moved of [llength $descriptor_registers] moved to link 2's\
    [llength $length_registers] stager length registers"
}

descriptor_registers_to_stager 0

source [file dirname [info script]]/scan_stitch.tcl

global_placement -timing_driven -density $placement_density -incremental
descriptor_registers_to_stager 20
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the cells added since the floorplan
global_connect

# reports
estimate_parasitics -placement
report_cell_usage
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $results/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_drv.rpt

set figures [design_area]
set summary [open $results/place_summary.txt w]
puts $summary [format "placed: WNS %.1f ps, TNS %.1f ps, utilization %.1f%%, %d cells and %d macros in %.1f x %.1f um" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [dict get $figures utilization] \
  [dict get $figures cells] [dict get $figures macros] [dict get $figures core_w] [dict get $figures core_h]]
close $summary

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
