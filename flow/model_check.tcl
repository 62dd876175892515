# The block's Liberty model read back and timed at its ports, against the
# port slack of the routed block at the same corner

set model $::env(MODEL_LIB)
set figures_file $::env(BLOCK_SLACK)
set tolerance $::env(MODEL_TOLERANCE)
read_liberty $model

# A top of one instance, with a port for each of the model's
set ports {}
set connections {}
set declarations {}
foreach pin [get_lib_pins bayamo_tbp/*] {
  if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
    continue
  }
  set name [get_name $pin]
  set range ""
  if {[$pin is_bus]} {
    set indices {}
    foreach bit [get_lib_pins bayamo_tbp/$name\[*\]] {
      regexp {\[(\d+)\]$} [get_name $bit] -> index
      lappend indices $index
    }
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend ports $name
  lappend declarations "  [get_property $pin direction] $range$name;"
  lappend connections ".$name\($name\)"
}
set top_file [file dirname $figures_file]/[file rootname [file tail $model]]_top.v
set top [open $top_file w]
puts $top "module model_top ([join $ports {, }]);"
puts $top [join $declarations \n]
puts $top "  bayamo_tbp block ([join $connections {, }]);"
puts $top endmodule
close $top
read_verilog $top_file
link_design model_top

# the block's figures
set block [open $figures_file]
set figures {}
foreach line [split [read $block] \n] {
  if {[regexp {^period (\S+)$} $line -> period]} {
  } elseif {[regexp {^load (\S+)$} $line -> load]} {
  } elseif {[regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} {
    dict set figures $port [list $setup $hold]
  } elseif {$line ne ""} {
    error "model check: unparsed line in $figures_file: $line"
  }
}
close $block
if {![info exists period] || ![info exists load]} {
  error "model check: no period or load in $figures_file"
}

# The model carries the clock's insertion delay as clock tree arcs, which
# only a propagated clock takes.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load $load [all_outputs]

# The model's arcs carry no derate, so the top gives them its own, as the
# block's constraints do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Slack of every port, side by side
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e29}
}
set failures {}
set compared 0
set worst {setup {0 {}} hold {0 {}}}
foreach port [concat $inputs [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $figures $name]} {
    lappend failures "$name: in the model, not in the block's figures"
    continue
  }
  foreach check {setup hold} model_slack [list [get_property $port slack_max] [get_property $port slack_min]] \
    own_slack [dict get $figures $name] {
    if {[finite $model_slack] != [finite $own_slack]} {
      lappend failures "$name: $check slack $model_slack in the model, $own_slack in the block"
      continue
    }
    if {![finite $model_slack]} {
      continue
    }
    incr compared
    set difference [expr {$model_slack - $own_slack}]
    if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $name]
    }
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s: %s slack %.1f ps in the model, %.1f ps in the block" \
        $name $check $model_slack $own_slack]
    }
  }
  dict unset figures $name
}
foreach name [dict keys $figures] {
  lappend failures "$name: in the block's figures, not in the model"
}
if {$compared == 0} {
  lappend failures "no port has a finite slack"
}

puts [format "model check %s: %d ports, %d slacks compared" [file tail $model] \
  [expr {[llength $inputs] + [llength [all_outputs]]}] $compared]
foreach check {setup hold} {
  lassign [dict get $worst $check] difference name
  puts [format "model check %s: largest %s difference %+.2f ps at %s" [file tail $model] $check $difference $name]
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "model check: [llength $failures] slacks differ by more than $tolerance ps or are missing"
}
puts "model check [file tail $model]: PASS within $tolerance ps"
