# Hold paths at the fast corner by class of endpoint, written before a hold
# repair so that the run record shows why each class needs delay

proc hold_endpoint_class {pin} {
  set inst [$pin instance]
  set cell [get_property [get_cells [get_full_name $inst]] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell]} {
    return macro
  }
  if {[string match SDFH* $cell]} {
    if {$port eq "SI"} {
      return scan_input
    }
    if {$port eq "SE"} {
      return scan_enable
    }
    return flop_data
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[string match DLL* $cell] || [string match DHL* $cell]} {
    return latch
  }
  if {[get_property $pin direction] eq "output"} {
    return port
  }
  return other
}

# clock pin and clock net of the register that owns a path's start or end pin
proc register_clock_pin {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return {}
  }
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock_pin]} {
      return $clock_pin
    }
  }
  return {}
}

proc register_clock_net {pin} {
  set clock_pin [register_clock_pin $pin]
  if {$clock_pin eq {}} {
    return {}
  }
  return [get_full_name [get_nets -of_objects $clock_pin]]
}

proc report_hold_classes {file margin} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set stats {}
  set skews {}
  set slacks {}
  set out [open $file w]
  puts $out "# endpoint class, start pin, end pin, slack, launch and capture clock latency, skew, crpr, clock to output, data path, hold time (ps), same leaf, launch and capture clock nets"
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    if {[get_property $end slack] eq "INF"} {
      continue
    }
    set class [hold_endpoint_class $end_pin]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set crpr [expr {[$end crpr] * 1e12}]
    set hold_time [expr {[$end margin] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set slack [expr {[$end slack] * 1e12}]

    # The path's points begin at the register's output, so the launch is
    # read at its clock pin. An input port launches at its input delay, which
    # counts from the mean clock arrival.
    set first_arrival [get_property [lindex [get_property $end points] 0] arrival]
    set launch_pin [register_clock_pin $start_pin]
    if {$launch_pin ne {}} {
      set launch [get_property $launch_pin arrival_min_rise]
    } else {
      set launch $first_arrival
    }
    set clock_to_output [expr {$first_arrival - $launch}]
    set data_path [expr {$arrival - $launch - $clock_to_output}]
    set skew [expr {$capture - $launch}]

    set start_net [register_clock_net $start_pin]
    set end_net [register_clock_net $end_pin]
    set same_leaf [expr {$start_net ne {} && $start_net eq $end_net}]
    puts $out [format "%s %s %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %d %s %s" $class \
      [get_full_name $start_pin] [get_full_name $end_pin] $slack $launch $capture $skew $crpr \
      $clock_to_output $data_path $hold_time $same_leaf \
      [expr {$start_net eq {} ? "port" : $start_net}] [expr {$end_net eq {} ? "port" : $end_net}]]

    # cause: a neighbour on the same leaf, skew over the uncertainty, or the
    # uncertainty and hold time alone
    if {$launch_pin eq {}} {
      set cause input_port
    } elseif {$same_leaf} {
      set cause same_leaf
    } elseif {$skew + $crpr > 8.0} {
      set cause skew
    } else {
      set cause uncertainty
    }
    dict incr stats "$class $cause"
    dict lappend skews $class [expr {$skew + $crpr}]
    dict lappend slacks $class $slack
  }
  puts $out ""
  puts $out "# endpoints with hold slack under $margin ps at fast, by class and cause"
  foreach key [lsort [dict keys $stats]] {
    puts $out [format "%-28s %6d" $key [dict get $stats $key]]
  }
  foreach class [lsort [dict keys $skews]] {
    set values [dict get $skews $class]
    set worst [tcl::mathfunc::min {*}[dict get $slacks $class]]
    puts $out [format "%-14s %6d endpoints, mean skew after pessimism removal %.1f ps, worst slack %.1f ps" $class \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $worst]
  }
  close $out
  puts "hold classes: [llength $ends] endpoints under $margin ps, see $file"
}
