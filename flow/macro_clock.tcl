# Macro clock figures of a layout at one corner: arrival against the
# registers' mean, the delays of the cells that clock each macro, the slew at
# its clock pin, the gating check of its clock gate and the worst hold slack
# at its inputs

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/libraries.tcl

set process $::env(MACRO_CLOCK_CORNER)
read_cell_libraries $lib_dir $vt_flavours $process
read_memory_libraries $lib_dir
suppress_message STA 1212

read_db $::env(MACRO_CLOCK_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
if {$::env(MACRO_CLOCK_SPEF) ne ""} {
  read_spef $::env(MACRO_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "macro clock: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set mean [mean_clock_arrival clk]
set block [ord::get_db_block]
set out [open $::env(MACRO_CLOCK_OUT) w]
puts $out [join {corner macro offset_ps driver_cells driver_delay_ps slew_ps gating_slack_ps input_hold_slack_ps} \t]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set arrival [clock_arrival $pin]

  # cells between the tree and the macro: a clock gate and its buffer, or a
  # leaf buffer
  set cells {}
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  lappend cells $driver
  set gating_slack NA
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set before [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    if {$before ne "NULL" && [string match ICG* [[$before getMaster] getName]]} {
      set cells [linsert $cells 0 $before]
    }
  }
  set first [lindex $cells 0]
  set input_term [expr {[string match ICG* [[$first getMaster] getName]] ? "CLK" : "A"}]
  set input [get_pins [$first getName]/$input_term]
  set delay [expr {$arrival - [clock_arrival $input]}]
  if {$input_term eq "CLK"} {
    set gating_slack [format %.1f [get_property [get_pins [$first getName]/ENA] slack_max]]
  }

  set hold_slack 1e9
  foreach data_pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $data_pin lib_pin_name] eq "clk"} {
      continue
    }
    set slack [get_property $data_pin slack_min]
    if {$slack ne "INF" && $slack < $hold_slack} {
      set hold_slack $slack
    }
  }

  puts $out [join [list $process $name [format %.1f [expr {$arrival - $mean}]] \
    [join [lmap cell $cells {[$cell getMaster] getName}] +] [format %.1f $delay] \
    [format %.1f [get_property $pin slew_max]] $gating_slack [format %.1f $hold_slack]] \t]
}
close $out
puts "macro clock: $process, registers' mean [format %.1f $mean] ps, [llength [$block getInsts]] instances read"
