# Parasitics of a routed DEF with OpenROAD's extractor, as sign-off extracts
# them: the kit's rules, and the kit's cut resistances in the technology.

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/lefs.tcl
read_def $::env(EXTRACTION_DEF)

# The kit's RC script gives the cut resistances in kilohms, and the
# extractor reads them from the technology in ohms.
proc set_layer_rc {args} {
  if {[dict exists $args -via]} {
    set layer [[ord::get_db_tech] findLayer [dict get $args -via]]
    $layer setResistance [expr {1000.0 * [dict get $args -resistance]}]
  }
}
proc set_wire_rc {args} {}
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACTION_SPEF)
