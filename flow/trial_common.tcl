# Libraries and constraints of the top-level trial

set trial_lib_dir $::env(PLATFORM_DIR)/lib/NLDM

source [file dirname [info script]]/libraries.tcl

# Standard cells of one corner, and the memories of the flat block
proc trial_read_cells {process} {
  read_cell_libraries $::trial_lib_dir {R L SL} $process
}
proc trial_read_memories {} {
  read_memory_libraries $::trial_lib_dir
}

# Top clock (ps), at the block's own period. The top is judged with the
# released derates and clock uncertainty, as a top would time the block, and
# timed without them too.
set trial_period $::env(TRIAL_PERIOD)
proc trial_constraints {released} {
  create_clock -name clk -period $::trial_period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  if {$released} {
    set_clock_uncertainty -setup 27 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
  }
}

# Sampled pins, one dict a pin
proc trial_read_sample {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set keys [lindex $lines 0]
  if {[lindex $keys 0] ne "pin" || [llength $keys] != 9} {
    error "trial: $file has no header line"
  }
  set sample {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != [llength $keys]} {
      error "trial: unparsed line in $file: $line"
    }
    set entry {}
    foreach key $keys value $line {
      dict set entry $key $value
    }
    lappend sample $entry
  }
  if {[llength $sample] == 0} {
    error "trial: no sampled pins in $file"
  }
  return $sample
}
