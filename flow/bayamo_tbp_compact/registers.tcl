# The TX DMA enters from the east. Its pin registers fill a strip along the
# east edge beside link 2's macros, and the pins lie in the lower half of the
# edge beside them, so that each pin net stays within the strip's height.
# The detailed placer keeps other cells out of a region, so the strip is
# sized for the registers alone (330 um2 of 903 flops, 53% of its area).
# The rows between it and link 2's macros then hold the registers' input
# muxes and the second stage.
set dma_strip_width 11.232
register_region dma_pin_registers [list [expr {$core_right - $dma_strip_width}] 28.0 $core_right 83.0] \
  {*u_dma_if?g_link*u_*_pin?*}

# 426 pins on M4 and M6 at two tracks take about 24 um of edge, so the span
# of 42 um leaves them spread over the region's middle.
set dma_pin_region "right:30.00-72.00"

# Each link's PHY trigger and PSDU registers fill a band along the south edge
# under their own slice, where the link's PHY pins lie. The band holds 216
# flops (79 um2) in 12 rows, at 38% of its area, because rows that the band
# leaves empty are lost to the logic above it.
set phy_band_height 3.24
for {set link 0} {$link < 3} {incr link} {
  set slice_left [expr {$core_left + $west_band + $link * $slice_width}]
  register_region phy${link}_pin_registers \
    [list $slice_left $core_bottom [expr {$slice_left + $slice_width}] [expr {$core_bottom + $phy_band_height}]] \
    [list "g_link?${link}?.u_psdu_pin.*" "g_link?${link}?.u_trigger.*"]
}
