# The TX DMA enters from the east. Its pin registers fill the rows between
# link 2's macros and the east edge, from just below the descriptor macros
# up along the image macros, and the pins lie in the lower half of the edge
# beside them, so that each pin net stays within the region's height.
set dma_region_bottom 28.0
set dma_region_top 83.0
set dma_left [expr {$macro_block_east + $macro_halo}]
set dma_region [odb::dbRegion_create [ord::get_db_block] dma_pin_registers]
odb::dbBox_create $dma_region [expr {round($dma_left * $dbu)}] [expr {round($dma_region_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($dma_region_top * $dbu)}]
set dma_group [odb::dbGroup_create $dma_region dma_pin_registers]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*u_dma_if?g_link*u_*_pin?*} [string map {\\ {}} [$inst getName]]]} {
    $dma_group addInst $inst
  }
}
puts "dma pin registers: [llength [$dma_group getInsts]] flops at x [format %.1f $dma_left] to [format %.1f $core_right] um"

# 426 pins on M4 and M6 at two tracks take about 24 um of edge, so the span
# of 42 um leaves them spread over the region's middle.
set dma_pin_region "right:30.00-72.00"
