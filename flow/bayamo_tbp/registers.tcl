# The DMA pin registers stand against the east edge beside link 2's macros,
# where the pins can later move to the east edge without moving a flop.
register_region dma_pin_registers [list [expr {$macro_block_east + $macro_halo}] 75.0 $core_right 125.0] \
  {*u_dma_if?g_link*u_*_pin?*}

# DMA pins on the eastern third of the north edge, over link 2's macros
set dma_pins_left [expr {$die_width * 2.0 / 3.0}]
set dma_pin_region [format "top:%.2f-%.2f" $dma_pins_left [expr {$die_width - 1.0}]]
