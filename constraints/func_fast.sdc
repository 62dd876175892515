# Bayamo-TBP speed grade, functional mode (ps, fF)

# clocks
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]

# The register clock is high for one clk phase in every two periods, so it is
# declared by the edges of clk (rise, fall, next rise two periods on), not as a
# divide by 2 with a 50% duty cycle.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_reg_gate.u_icg/GCLK]
set reg_period [expr {2 * $clk_period}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The layout flow sets SCAN_EN_FREE, so that its hold repair also sees the
# shift paths that the case analysis below would cut.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Scan shift is off in functional operation, which also holds scan_out low.
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical timing view, so they get twice the margin.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, so the insertion delay cancels.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival clk_reg]

# PHY
set phy_inputs [get_ports {phy*_trig_valid phy*_trig_data* phy*_psdu_ready}]
set phy_outputs [get_ports {phy*_trig_ready phy*_psdu_valid phy*_psdu_data* phy*_psdu_keep* phy*_psdu_last}]
set_input_delay {*}$core_clock -max [expr {0.55 * $clk_period}] $phy_inputs
set_input_delay {*}$core_clock -min 0 $phy_inputs
set_output_delay {*}$core_clock -max [expr {0.55 * $clk_period}] $phy_outputs
set_output_delay {*}$core_clock -min 0 $phy_outputs

# TX DMA
set dma_inputs [get_ports {dma*_cmd_ready dma*_tvalid dma*_tdata* dma*_tkeep* dma*_tlast dma*_tdest}]
set dma_outputs [get_ports {dma*_cmd_valid dma*_cmd_data* dma*_tready}]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $dma_inputs
set_input_delay {*}$core_clock -min 0 $dma_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $dma_outputs
set_output_delay {*}$core_clock -min 0 $dma_outputs

# queue manager
set qm_inputs [get_ports {qm*_desc_valid qm*_desc_data* qm_report_ready}]
set qm_outputs [get_ports {qm*_desc_ready qm*_ac_open* qm_report_valid qm_report_data*}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $qm_inputs
set_input_delay {*}$core_clock -min 0 $qm_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $qm_outputs
set_output_delay {*}$core_clock -min 0 $qm_outputs

# AXI4-Lite, on the register clock
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$reg_clock -max [expr {0.50 * $reg_period}] $axil_inputs
set_input_delay {*}$reg_clock -min 0 $axil_inputs
set_output_delay {*}$reg_clock -max [expr {0.50 * $reg_period}] $axil_outputs
set_output_delay {*}$reg_clock -min 0 $axil_outputs

# resets, phase and scan
set misc_inputs [get_ports {rst_n reg_rst_n scan_en scan_in*}]
set misc_outputs [get_ports {clk_reg_phase scan_out*}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $misc_inputs
set_input_delay {*}$core_clock -min 0 $misc_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $misc_outputs
set_output_delay {*}$core_clock -min 0 $misc_outputs
