# Libraries and constraints of the top-level trial

set trial_lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Standard cells of one corner, the first release of each library as the
# block's models and sign-off read them
proc trial_read_cells {process} {
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $::trial_lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty $::trial_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
}

# Memories of the flat block
proc trial_read_memories {} {
  read_liberty $::trial_lib_dir/fakeram_256x64.lib
  read_liberty $::trial_lib_dir/fakeram_32x46.lib
}

# Top clock (ps). The top is judged with the released derates and clock
# uncertainty, as a top would time the block, and timed without them too.
set trial_period 909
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
