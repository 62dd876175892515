# Liberty model and parasitics of a routed revision at one corner

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/libraries.tcl

# One corner a session. With both loaded, a fast model gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set process $::env(VIEW_CORNER)
set suffix [string tolower $process]
read_cell_libraries $lib_dir $vt_flavours $process
read_memory_libraries $lib_dir
suppress_message STA 1212

read_db $::env(VIEW_DB)

# The SDC's driving cells are dropped while it is read, because the top
# drives the pins with its own cells. With them the block's port slack below
# moved by up to 27 ps at FF against the model.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# parasitics
set start [clock milliseconds]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/bayamo_tbp_$suffix.spef
read_spef $results/bayamo_tbp_$suffix.spef
puts [format "views: bayamo_tbp_%s.spef in %.1f s" $suffix [expr {([clock milliseconds] - $start) / 1000.0}]]

# timing model
set start [clock milliseconds]
write_timing_model -library_name bayamo_tbp_$::env(VIEW_REVISION)_$suffix -cell_name bayamo_tbp \
  $results/bayamo_tbp_$suffix.lib
puts [format "views: bayamo_tbp_%s.lib in %.1f s" $suffix [expr {([clock milliseconds] - $start) / 1000.0}]]

# Port slack of the block against the clk pin, for the model check. Every
# port gets a zero delay on clk and the outputs a fixed load, as the check
# gives the model. The model leaves the clock uncertainty to the top, so it
# is taken off here too.
set output_load 5
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load $output_load [all_outputs]
set_clock_uncertainty 0 [all_clocks]

file mkdir $results/check
set report [open $results/check/port_slack_$suffix.txt w]
puts $report "period [get_property [get_clocks clk] period]"
puts $report "load $output_load"
foreach port [concat $inputs [all_outputs]] {
  puts $report [format "%s %s %s" [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
