# Physical views, constraints, parasitics and cell choice that every stage
# shares, and the area figures of its summary

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results

set vt_flavours {R L SL}
set lib_dir $platform/lib/NLDM

source [file dirname [info script]]/lefs.tcl

proc read_design_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  # With scan_en left free, its path to the scan_out gates would be timed at
  # the functional period. Sign-off holds scan_en at 0 in functional mode and
  # times this path in shift mode at 5 ns, so only its setup is dropped here.
  if {[info exists ::env(SCAN_EN_FREE)]} {
    set_false_path -setup -from [get_ports scan_en] -to [get_ports scan_out*]
  }

  # The PHY ports keep their pins in the ECO revision, which gives the PHY
  # 65% of the cycle, and a frozen tree with fixed flops leaves little to mend
  # them with then. The layout therefore meets 65% from the start, and
  # sign-off holds the base to its own 55%. A level with no ECO to come
  # (FLOW_ECO_BUDGETS empty) is laid out at its own budgets.
  set interfaces {phy}
  if {[info exists ::env(FLOW_ECO_BUDGETS)]} {
    set interfaces $::env(FLOW_ECO_BUDGETS)
  }
  set_after_eco_budgets $interfaces
}

# Ports of the PHY and TX DMA interfaces, by direction
proc interface_ports {interface direction} {
  set patterns {
    phy {
      inputs {phy*_trig_valid phy*_trig_data* phy*_psdu_ready}
      outputs {phy*_trig_ready phy*_psdu_valid phy*_psdu_data* phy*_psdu_keep* phy*_psdu_last}
    }
    dma {
      inputs {dma*_cmd_ready dma*_tvalid dma*_tdata* dma*_tkeep* dma*_tlast dma*_tdest}
      outputs {dma*_cmd_valid dma*_cmd_data* dma*_tready}
    }
  }
  return [get_ports [dict get $patterns $interface $direction]]
}

# After-ECO port budgets: 65% outside on the PHY ports, 50% on the TX DMA
proc set_after_eco_budgets {interfaces} {
  set period [get_property [get_clocks clk] period]
  set core_clock [at_mean_arrival clk]
  set shares {phy 0.65 dma 0.50}
  foreach interface $interfaces {
    set delay [expr {[dict get $shares $interface] * $period}]
    set_input_delay {*}$core_clock -max $delay [interface_ports $interface inputs]
    set_output_delay {*}$core_clock -max $delay [interface_ports $interface outputs]
  }
}

proc set_flow_parasitics {} {
  source $::platform/setRC.tcl
  # The kit leaves M8 and M9 without resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock wires are estimated on M5 instead of the kit's pessimistic average.
  set_wire_rc -clock -layer M5
}

# Cells kept out of synthesis are kept out of repair too.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DHL* DLL* DFFASR*}
}

# Area figures of the block: standard cells (without taps, fillers and
# decaps), macros, the area that they and the taps take, and the core.
proc design_area {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
    } elseif {![string match TAPCELL* $name]} {
      incr cells
    }
  }
  set core_w [expr {[$core dx] / double($dbu)}]
  set core_h [expr {[$core dy] / double($dbu)}]
  return [dict create cells $cells macros $macros area $area \
    core_w $core_w core_h $core_h utilization [expr {100.0 * $area / ($core_w * $core_h)}]]
}

# settings of the tool that runs the stage
set ::clock_tree_options {}
if {[info exists ::env(ROUTER_SETTINGS)]} {
  source $::env(ROUTER_SETTINGS)
}
