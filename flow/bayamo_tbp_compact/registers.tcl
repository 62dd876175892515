# The TX DMA enters from the east. Its pin registers fill the rows between
# link 2's macros and the east edge, from just below the descriptor macros
# up along the image macros, and the pins lie in the lower half of the edge
# beside them, so that each pin net stays within the region's height.
register_region dma_pin_registers [list [expr {$macro_block_east + $macro_halo}] 28.0 $core_right 83.0] \
  {*u_dma_if?g_link*u_*_pin?*}

# 426 pins on M4 and M6 at two tracks take about 24 um of edge, so the span
# of 42 um leaves them spread over the region's middle.
set dma_pin_region "right:30.00-72.00"
