# The DMA pin registers stand against the east edge beside link 2's macros,
# where the pins can later move to the east edge without moving a flop.
set dma_region_bottom 75.0
set dma_region_top 125.0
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

# DMA pins on the eastern third of the north edge, over link 2's macros
set dma_pins_left [expr {$die_width * 2.0 / 3.0}]
set dma_pin_region [format "top:%.2f-%.2f" $dma_pins_left [expr {$die_width - 1.0}]]
