# Bayamo-TBP ECO revision, functional mode (ps, fF)

# Clocks, derates, drivers, loads and the base budgets come from the base
# revision's constraints unchanged.
source [file join [file dirname [info script]] func.sdc]

# The revised top-level floorplan gives the PHY 65% of the cycle and the TX DMA
# 50%. Every other port keeps its base budget.

# PHY
set_input_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $phy_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $clk_period}] $phy_outputs

# TX DMA
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $dma_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $dma_outputs
