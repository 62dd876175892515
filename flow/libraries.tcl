# Timing libraries of one corner, as the block's models and sign-off read
# them. The kit names its FF SIMPLE RVT library twice, the first name being a
# link to the second, so each library is read once, by its first name.

proc first_release {lib_dir group vt process} {
  return [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
}

proc read_cell_libraries {lib_dir vt_flavours process} {
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [first_release $lib_dir $group $vt $process]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
}

proc read_memory_libraries {lib_dir} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram_32x46.lib
}
