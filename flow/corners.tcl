# Design and libraries at the slow and fast corners, for the stages from the clock tree on

set flow_dir [file dirname [info script]]
source $flow_dir/views.tcl
source $flow_dir/libraries.tcl

# timing views
# The macros have a typical view only, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [first_release $lib_dir $group $vt $process]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_32x46.lib
}
suppress_message STA 1212

set_flow_dont_use

# Parasitics of the routed wires. Sign-off extracts them with OpenROAD's
# extractor, from which the router's own extraction read up to 24 ps apart,
# so the routed DEF goes through the same extractor and the SPEF serves both
# corners. The SDC is read again after it, so that the port delays count from
# the register nearest the mean arrival on these wires.
proc extract_routed {} {
  set_flow_parasitics
  set def $::results/extraction.def
  set spef $::results/extraction.spef
  write_def $def
  exec env PLATFORM_DIR=$::platform EXTRACTION_DEF=$def EXTRACTION_SPEF=$spef \
    openroad -no_splash -exit $::flow_dir/rcx.tcl >& $::results/extraction.log
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_design_constraints
}

# Clock figures of the registers: insertion delay, spread and the port
# registers' distance from the mean, at each corner
proc clock_figures {clock} {
  set port_registers {}
  # scan_en is held at 0 in functional mode and reaches every register
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
  }
  set lines {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst_port 0.0
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set worst_port [expr {max($worst_port, abs($time - $mean))}]
      }
    }
    lappend lines [format "%s %s: %d registers, insertion mean %.1f ps, %.1f to %.1f ps, port registers within %.1f ps of the mean" \
      $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst_port]
  }
  return $lines
}

# Stage summary: timing at both corners, clocks, area
proc write_stage_summary {stage {extra {}}} {
  set figures [design_area]
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set lines [list \
    [format "%s: setup at slow WNS %.1f ps, TNS %.1f ps, at fast WNS %.1f ps, TNS %.1f ps" $stage \
      [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
      [sta::worst_slack -max -scene fast] [sta::total_negative_slack -max -scene fast]] \
    [format "%s: hold at slow WNS %.1f ps, TNS %.1f ps, at fast WNS %.1f ps, TNS %.1f ps" $stage \
      [sta::worst_slack -min -scene slow] [sta::total_negative_slack -min -scene slow] \
      [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]] \
    [format "%s: clock slew at register and macro pins at most %.1f ps (slow)" $stage $slew] \
    {*}[clock_figures clk] {*}[clock_figures clk_reg] \
    [format "%s: utilization %.1f%%, %d cells" $stage [dict get $figures utilization] [dict get $figures cells]] \
    {*}$extra]
  set file [open $::results/${stage}_summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
