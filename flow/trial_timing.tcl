# Timing session of the top-level trial, one corner, model or flat block

source [file dirname [info script]]/trial_common.tcl

set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set top $::env(TRIAL_TOP)
trial_read_cells $corner
switch $mode {
  model {
    read_liberty $::env(TRIAL_MODEL)
  }
  flat {
    trial_read_memories
    read_verilog $::env(TRIAL_BLOCK_NETLIST)
  }
  default {
    error "trial: unknown mode $mode"
  }
}
read_verilog $top/trial_top.v
link_design trial_top

# parasitics
read_spef $top/trial_top.spef
if {$mode eq "flat"} {
  read_spef -path u_block $::env(TRIAL_BLOCK_SPEF)
}
report_parasitic_annotation

# Slack of the worst path through each probe. The probe is the launch
# register's output or the capture register's input, which every path of
# its pin passes and no other path does.
set sample [trial_read_sample $top/sample.txt]
proc slacks {} {
  set values {}
  foreach entry $::sample {
    set probe [get_pins [dict get $entry probe]]
    if {[llength $probe] != 1} {
      error "trial: no pin [dict get $entry probe] in the top"
    }
    set figures {}
    set ends none
    foreach delay {max min} {
      set paths [find_timing_paths -through $probe -path_delay $delay]
      if {[llength $paths] == 0} {
        lappend figures none
        continue
      }
      set path [lindex $paths 0]
      lappend figures [get_property $path slack]
      if {$delay eq "max"} {
        set ends [get_full_name [get_property $path startpoint]]->[get_full_name [get_property $path endpoint]]
      }
    }
    lappend values [list {*}$figures $ends]
  }
  return $values
}

trial_constraints 0
set plain [slacks]

trial_constraints 1
set released [slacks]

# slack file
set output $::env(TRIAL_SLACK)
set channel [open $output.new w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "period $trial_period"
foreach entry $sample values $plain more $released {
  puts $channel [join [list [dict get $entry pin] {*}[lrange $values 0 1] {*}[lrange $more 0 1] \
    [lindex $values 2]] " "]
}
close $channel
file rename -force $output.new $output
puts "trial: [llength $sample] paths timed at $corner ($mode)"
