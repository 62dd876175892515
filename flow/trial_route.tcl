# Second session of the top-level trial, at FF
# The block is read at one corner a session, because with both corners
# loaded a model takes the other corner's delays.

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/trial_common.tcl

set views $::env(TRIAL_VIEWS)
trial_read_cells FF
read_liberty $views/bayamo_tbp_ff.lib
suppress_message STA 1212
read_db $results/trial_cts.odb
trial_constraints 1
set_flow_parasitics
set_flow_dont_use

# global route
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose

# Hold at the block inputs is repaired on the global routes with 5 ps in
# hand. Repaired on placement estimates with none, it still missed by 2 ps
# at FF on the extracted wires.
estimate_parasitics -global_routing
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
puts "trial: hold repair at FF added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

# detailed route
global_route
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# parasitics and results
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/trial_top.spef
write_verilog $results/trial_top.v
write_def $results/trial_top.def
write_db $results/trial_top.odb
