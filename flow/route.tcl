# Global route, repair on the routes, detailed route, fillers

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hold_classes.tcl
source [file dirname [info script]]/eco_steps.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
set_flow_parasitics

# M1 holds the cells' pins and rails, and M8 and M9 the power straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# global route
global_route -congestion_report_file $results/route_congestion.rpt -verbose

# From here the estimates follow the extraction rules. With the kit's plain
# wire values, hold at the fast corner read up to 12 ps better on the global
# routes than on the extracted wires, which is why repair had to keep 15 ps
# in hand.
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -global_routing
# port delays against the mean arrival on these estimates
read_design_constraints
write_stage_summary global_route
report_checks -path_delay max -group_path_count 60 -format end -scenes slow > $results/global_route_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full -digits 1 -scenes slow >> $results/global_route_timing.rpt

# repair on the global routes
repair_design
repair_timing -setup -setup_margin 5
# Hold is repaired here first, on the routes, since repair after the tree
# worked on placement estimates that the routes moved by up to 24 ps.
report_hold_classes $results/global_route_hold_classes.rpt 8
repair_timing -hold -hold_margin 8
# Hold buffers on the shared input nets of the PHY ports cost their setup
# slack, so setup gets a second pass.
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
write_stage_summary global_route_repaired
report_checks -path_delay max -group_path_count 60 -format end -scenes slow > $results/global_route_repaired_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full -digits 1 -scenes slow \
  >> $results/global_route_repaired_timing.rpt
write_db $results/global_route.odb

# A trial of a floorplan is judged here, before detailed routing.
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} {
  exit
}

# ASAP7 has no antenna rules, so this check is expected to find nothing.
set antenna_violations [check_antennas -report_file $results/route_antenna.rpt]

# Fillers go in before detailed routing, so that the router sees them. Each
# row takes the fillers of its own threshold voltage.
set fillers {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

detailed_route -output_drc $results/route_drc.rpt -verbose 1

# What misses on the extracted wires is mended on them, and the changed cells
# are placed and their nets routed again, three rounds at most. Setup keeps
# the 5 ps that repair on the global routes aimed at, because the 1.2 GHz
# level's fit check left those routes at up to -31 ps, with an x1 cell
# driving a long wire and 36 ps of skew against it.
extract_routed
report_hold_classes $results/route_hold_classes.rpt 6
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  puts [format "routed repair round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$setup >= 5 && $hold >= 6} {
    break
  }
  set round_state [instance_states]
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 6
  set changed [changed_instances $round_state]
  place_moved_cells $changed {}
  destroy_changed_wires $changed {}
  global_route -end_incremental
  fill_and_route ROUTED_FILLER_${round}_
}
detailed_route -check_only -output_drc $results/route_drc_check.rpt
set report [open $results/route_drc_check.rpt]
set drc_count [regexp -all {violation type} [read $report]]
close $report

write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v

# timing on extracted wires, after the database is written
extract_routed
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  -scenes slow > $results/route_timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  -scenes fast >> $results/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_drv.rpt
write_stage_summary route [list "route: router violations $drc_count, antenna violations $antenna_violations"]
