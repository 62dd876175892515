# Worst setup path of each class at SS, on sign-off's own database and
# parasitics, for the run record. Sign-off's facts give one path per
# endpoint, so the macro read paths, which are not the worst at their
# endpoints, are reported here.

set signoff_dir $::env(SIGNOFF_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_32x46.lib
suppress_message STA 1212

read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/SS.spef
set ::clock_tree_built 1
# the level's functional SDC, the base's unless SDC_FILES names another
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : "constraints/func.sdc"}]
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set classes [dict create \
  "macro read" [list -from [get_pins -hierarchical *u_macro/rd_out*]] \
  "solver" [list -to [get_pins -hierarchical *u_solver.*/D]] \
  "PHY input" [list -from [get_ports phy* -filter "direction == input"]] \
  "PHY output" [list -to [get_ports phy* -filter "direction == output"]] \
  "DMA input" [list -from [get_ports dma* -filter "direction == input"]] \
  "DMA output" [list -to [get_ports dma* -filter "direction == output"]] \
  "QM input" [list -from [get_ports qm* -filter "direction == input"]] \
  "QM output" [list -to [get_ports qm* -filter "direction == output"]] \
  "AXI4-Lite on clk_reg" [list -from [get_clocks clk_reg] -to [get_clocks clk_reg]]]

dict for {name selection} $classes {
  puts "== $name"
  report_checks -path_delay max -group_path_count 1 -format full -digits 1 {*}$selection
}
