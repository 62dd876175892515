# The DMA pin registers stand against the east edge beside link 2's macros,
# where the pins can later move to the east edge without moving a flop.
set dma_region_left [expr {$macro_block_east + $macro_halo}]
register_region dma_pin_registers [list $dma_region_left 75.0 $core_right 125.0] {*u_dma_if?g_link*u_*_pin?*}

# The ECO brings the 426 TX DMA pins to y = 40 to 77 um of the east edge, and
# most of their nets turn upward into the region along its lower edge. A soft
# blockage keeps the global placer's logic out of the 6 um below that edge,
# so that the router has room there. Filled with the DMA stages' logic, that
# band left the ECO over 1,600 router violations.
set dma_crossing [odb::dbBlockage_create [ord::get_db_block] [expr {round($dma_region_left * $dbu)}] \
  [expr {round(69.0 * $dbu)}] [expr {round($core_right * $dbu)}] [expr {round(75.0 * $dbu)}]]
$dma_crossing setSoft

# DMA pins on the eastern third of the north edge, over link 2's macros
set dma_pins_left [expr {$die_width * 2.0 / 3.0}]
set dma_pin_region [format "top:%.2f-%.2f" $dma_pins_left [expr {$die_width - 1.0}]]

# Each link's PHY trigger and PSDU registers fill a band along the south edge
# under their own slice, where the link's PHY pins lie. The band's top stays
# well inside the 20 um that the registers may stand from the edge.
set phy_band_height 10.8
for {set link 0} {$link < 3} {incr link} {
  set slice_left [expr {$core_left + $west_band + $link * $slice_width}]
  register_region phy${link}_pin_registers \
    [list $slice_left $core_bottom [expr {$slice_left + $slice_width}] [expr {$core_bottom + $phy_band_height}]] \
    [list "g_link?${link}?.u_psdu_pin.*" "g_link?${link}?.u_trigger.*"]
}
