# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/lefs.tcl
read_def $::env(PICTURE_DEF)

# cells, macros, the M9 straps and any layer named in PICTURE_SHOWN
set shown [expr {[info exists ::env(PICTURE_SHOWN)] ? $::env(PICTURE_SHOWN) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
save_image -width 1000 {*}$options $::env(PICTURE_PNG)
