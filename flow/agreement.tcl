# Endpoint slacks of a routed database as the flow times it, for the
# comparison with sign-off's report

source [file dirname [info script]]/corners.tcl

read_db $::env(AGREEMENT_DB)
set ::clock_tree_built 1
read_design_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(AGREEMENT_SPEF_DIR)]} {
  # sign-off's own parasitics, to tell their share of a difference
  set_flow_parasitics
  read_spef -corner slow $::env(AGREEMENT_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(AGREEMENT_SPEF_DIR)/FF.spef
  read_design_constraints
} else {
  extract_routed
}
foreach clock {clk clk_reg} {
  dict set read_choice $clock [lindex [at_mean_arrival $clock] 3]
}

set out [open $::env(AGREEMENT_OUT) w]

# The port delays count from the reference pin chosen when the SDC was last
# read. Its arrival is set beside the mean and beside the pin nearest the
# mean now.
foreach clock {clk clk_reg} {
  set chosen [list [dict get $read_choice $clock] [lindex [at_mean_arrival $clock] 3]]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set times {}
    foreach pin $chosen {
      set time NaN
      dict for {sink arrival} $pins {
        if {$pin ne "" && [get_full_name $sink] eq [get_full_name $pin]} {
          set time $arrival
        }
      }
      lappend times [expr {$pin eq "" ? "-" : [get_full_name $pin]}] $time
    }
    puts $out [format "reference %s %s mean %.4f read %s %s now %s %s" $clock $corner $mean {*}$times]
  }
}

# every endpoint's worst path, setup at the slow corner and hold at the fast
foreach {side scene} {max slow min fast} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    puts $out [format "slack %s %s %.6f %s %s" $side [$end check_role] [expr {[$end slack] * 1e9}] \
      [get_full_name $endpoint] [get_full_name $startpoint]]
    incr count
  }
  puts $out "endpoints $side $count"
}

# masters of the instances, for the classes
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}
close $out
