# Floorplan: outline, macros, rows, pins and power grid

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design bayamo_tbp
read_design_constraints
set_flow_parasitics

source [file dirname [info script]]/scan_swap.tcl

# cell area, scan twins included
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline of the level, fixed at RTL freeze
source $::env(LEVEL_FLOW)/outline.tcl
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_space
set core_bottom $core_space
set core_right [expr {$core_space + $core_width}]
set core_top [expr {$core_space + $core_height}]

# slices
set slice_width [expr {($core_width - $west_band) / 3.0}]

source [file dirname [info script]]/macros.tcl

# Pin registers held in a region: region name, box (um), patterns of the
# registers' instance names
proc register_region {name box patterns} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        break
      }
    }
  }
  puts [format "%s: %d cells at x %.1f to %.1f um, y %.1f to %.1f um" $name [llength [$group getInsts]] $x1 $x2 $y1 $y2]
}

# regions of the level's pin registers and span of the TX DMA pins
source $::env(LEVEL_FLOW)/registers.tcl

# A level that keeps another level's pins lists them in its own folder.
if {[file exists $::env(LEVEL_FLOW)/pins.tcl]} {
  source $::env(LEVEL_FLOW)/pins.tcl
} else {
  source [file dirname [info script]]/pins.tcl
}
source [file dirname [info script]]/pdn.tcl

# one tie cell for each constant pin
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_} $name -> kind]} {
    dict set tie_masters $name [expr {$kind eq "HI" ? "H" : "L"}]
  }
}
dict for {master port} $tie_masters {
  repair_tie_fanout -separation 1 $master/$port
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
