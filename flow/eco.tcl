# ECO revision: the TX DMA pins move to the lower half of the east edge

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_dump.tcl
source [file dirname [info script]]/eco_steps.tcl

set began [clock seconds]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
set_flow_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# port groups of the reports and repairs
foreach interface {phy dma} {
  group_path -name ${interface}_inputs -from [interface_ports $interface inputs]
  group_path -name ${interface}_outputs -to [interface_ports $interface outputs]
}

# base lists and timing
set base_clock_cells [write_clock_network $results/base_clock.txt]
write_cell_list $results/base_cells.txt $base_clock_cells
extract_routed
write_stage_summary eco_base [port_group_lines]
step_done "base lists and timing"

# Global routes of the base, which the incremental rounds below update
global_route -congestion_report_file $results/eco_congestion.rpt
step_done "global route of the base"

# TX DMA ports and the buffer paths between each pin and its pin register
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^dma(\d)_} [$bterm getName] -> link]} {
    lappend ports [port_path $bterm $link]
  }
}

# Pin order: the links by the height of their pin registers, lowest first,
# and each link's ports by name with bus bits in order.
set link_heights {}
foreach link {0 1 2} {
  set heights {}
  foreach port $ports {
    if {[dict get $port link] == $link} {
      lappend heights [dict get $port end_y]
    }
  }
  lappend link_heights [list $link [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
}
set ordered {}
foreach entry [lsort -real -index 1 $link_heights] {
  set link [lindex $entry 0]
  set names {}
  foreach port $ports {
    if {[dict get $port link] == $link} {
      dict set names [dict get $port name] $port
    }
  }
  foreach name [lsort -dictionary [dict keys $names]] {
    lappend ordered [dict get $names $name]
  }
}

set dma_bterms [lmap port $ordered {$block findBTerm [dict get $port name]}]
global_route -start_incremental

# The 426 pins share y = 40 to 77 um of the east edge, alternating between M4
# and M6, so that pins on one layer stand two pitches apart.
set pins_bottom 40.0
set pins_top 77.0
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set pitch [expr {($pins_top - $pins_bottom) / [llength $ordered]}]
set index 0
foreach port $ordered {
  set bterm [$block findBTerm [dict get $port name]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set y [expr {$pins_bottom + ($index + 0.5) * $pitch}]
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_pin -pin_name [dict get $port name] -layer $layer -location [list $die_right $y] -force_to_die_boundary
  incr index
}
check_dma_pins $pins_bottom $pins_top
write_pin_list $results/eco_pins.txt $dma_bterms
puts "eco pins: [llength $ordered] TX DMA pins on the east edge at $pins_bottom to $pins_top um"

# The cells of each path are spread evenly along the straight line from the
# new pin to the path's far end, the port buffer next to the pin.
set core [$block getCoreArea]
set moved {}
set targets {}
foreach port $ordered {
  set bterm [$block findBTerm [dict get $port name]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set cells [dict get $port cells]
  set count [llength $cells]
  set end_x [expr {[dict get $port end_x] * $dbu}]
  set end_y [expr {[dict get $port end_y] * $dbu}]
  set step 0
  foreach inst $cells {
    set share [expr {double($step) / $count}]
    set master [$inst getMaster]
    set x [expr {$pin_x + $share * ($end_x - $pin_x) - [$master getWidth] / 2.0}]
    set y [expr {$pin_y + $share * ($end_y - $pin_y) - [$master getHeight] / 2.0}]
    set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
    set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
    dict set targets [$inst getName] [list $x $y]
    lappend moved $inst
    incr step
  }
}
place_moved_cells $moved $targets
set moved_count [llength $moved]
destroy_changed_wires $moved $dma_bterms
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_summary eco_pins_global [port_group_lines]
step_done "pins and port paths"

# The paths are routed and extracted before any repair. On global routes the
# base itself reads some 20 ps short on paths that meet once extracted, and
# repair aims at the worst end, so it would spend itself on paths that it may
# not change.
fill_and_route
write_stage_summary eco_pins [port_group_lines]
step_done "route of the moved paths"

# Repair rounds on the extracted wires. Each kind of repair may change only
# what it needs: slew and load on the nets of the moved cells (first round),
# setup on the logic of the TX DMA paths that miss, and hold on the nets of
# the hold paths that miss. Setup repair mends the hold that it costs as it
# goes, so the nets into every TX DMA endpoint are open to it too. Registers
# and the clock network are never open to repair.

# Hold repair may change every net of the paths that miss. The TX DMA input
# skid registers take their data through a mux whose select path had some
# 8 ps of setup slack, so repair could not delay the mux output (the
# endpoint's net) and left their hold at 2.3 ps in the first ECO of release
# 1.5. The data's own branch before the mux has room.
proc hold_path_nets {paths} {
  set nets {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The rounds keep the routed stage's margins, since the flow extracts and
# sets its port delays as sign-off does. Release 1.3 timed them on the
# router's own extraction, which sign-off read up to 7 ps lower at FF, and
# repaired to 8 ps of hold and 15 ps of setup instead.
set setup_margin 5
set hold_margin 6
set dma_nets [lmap bterm $dma_bterms {$bterm getNet}]
# A round's routing can move a path that met before, as the third round of
# the release 1.3 ECO did to a TX DMA output (+16.9 ps to -8.1 ps), so the
# rounds go on while anything misses, five at most. Routing can also leave
# violations where the repaired paths crowd the east pins (69 in the first
# trial of the data-branch hold repair), so the nets of each violation are
# routed again in the next round, which then repairs what that moved.
proc destroy_violation_wires {} {
  set report [open $::results/eco_route_drc_check.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  set destroyed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco wires: $destroyed nets of router violations to be routed again"
}

for {set round 1} {$round <= 5} {incr round} {
  set late [dma_paths max $setup_margin]
  set early [dma_paths min $hold_margin]
  if {$round > 1 && ![llength $late] && ![llength $early] && $::drc_count == 0} {
    break
  }
  set round_state [instance_states]
  global_route -start_incremental

  if {$round == 1} {
    keep_all_but $moved $dma_nets
    repair_design
    release_all
  }
  if {[llength $late]} {
    keep_all_but [path_cells $late] [endpoint_nets [dma_paths min 1000]]
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp
    release_all
  }
  set early [dma_paths min $hold_margin]
  if {[llength $early]} {
    keep_all_but {} [hold_path_nets $early]
    repair_timing -hold -hold_margin $hold_margin
    release_all
  }

  set changed [changed_instances $round_state]
  place_moved_cells $changed {}
  destroy_changed_wires $changed {}
  destroy_violation_wires
  global_route -end_incremental
  fill_and_route
  write_stage_summary eco_round$round [port_group_lines]
  step_done "repair round $round"
}

if {$::drc_count > 0} {
  error "eco: $::drc_count router violations left"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# reports on the extracted wires
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  -scenes slow > $results/eco_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  -scenes fast >> $results/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_drv.rpt
set eco_clock_cells [write_clock_network $results/eco_clock.txt]
write_cell_list $results/eco_cells.txt $eco_clock_cells
step_done "database and reports"
write_stage_summary eco [list {*}[port_group_lines] \
  "eco: [llength $dma_bterms] TX DMA pins moved, $moved_count port path cells moved" \
  "eco: router violations $drc_count" \
  "eco: fillers and decaps taken out $fillers_removed, put in [fill_count]" \
  {*}$step_times [format "eco time: total %d s" [expr {[clock seconds] - $began}]]]
