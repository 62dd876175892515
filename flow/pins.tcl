# Pin placement
#
# PHY pins lie on the south edge under their own slice, with clk in the middle
# of that edge. The level gives the DMA pins their edge and span. The QM,
# register, reset and scan pins lie on the west edge. Signals stay on M4 to M7.

set die_middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $die_middle 0] -force_to_die_boundary

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

for {set link 0} {$link < 3} {incr link} {
  set slice_left [expr {$core_left + $west_band + $link * $slice_width}]
  set slice_right [expr {$slice_left + $slice_width}]
  set_io_pin_constraint -pin_names [port_names "phy${link}_*"] \
    -region [format "bottom:%.2f-%.2f" $slice_left $slice_right]
}

set_io_pin_constraint -pin_names [port_names "dma*"] -region $dma_pin_region

set west_ports [concat [port_names "qm*"] [port_names "axil_*"] [port_names "scan_*"] \
  [port_names {clk_reg_phase rst_n reg_rst_n}]]
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
