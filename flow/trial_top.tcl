# First session of the top-level trial, at SS

source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/trial_common.tcl

set views $::env(TRIAL_VIEWS)
set sample_size $::env(TRIAL_SAMPLE)
set margin_wanted $::env(TRIAL_MARGIN)
set register_distance 4.0
set register_master DFFHQNx1_ASAP7_75t_L
# The port budgets take every input to be driven by a BUFx2 or stronger, so
# each launch register drives its pin through one.
set driver_master BUFx2_ASAP7_75t_R
set tie_master TIELOx1_ASAP7_75t_R

read_lef $views/bayamo_tbp.lef
trial_read_cells SS
read_liberty $views/bayamo_tbp_ss.lib
suppress_message STA 1212

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster bayamo_tbp]
if {$master eq "NULL"} {
  error "trial: $views/bayamo_tbp.lef holds no macro bayamo_tbp"
}
set block_width [$master getWidth]
set block_height [$master getHeight]

# Timed pins and clock of the model
set model_roles {}
set clock_pins {}
foreach arc_set [[sta::find_liberty_cell bayamo_tbp] timing_arc_sets] {
  set role [$arc_set role]
  set to [[$arc_set to] name]
  if {$role in {setup hold}} {
    dict set model_roles $to input 1
    dict set clock_pins [[$arc_set from] name] 1
  } elseif {$role eq "Reg Clk to Q"} {
    dict set model_roles $to output 1
    dict set clock_pins [[$arc_set from] name] 1
  }
}
if {[dict size $clock_pins] != 1} {
  error "trial: the model has [dict size $clock_pins] clocks ([dict keys $clock_pins]), expected one"
}
set clock_pin [lindex [dict keys $clock_pins] 0]

# Signal pins of the abstract
proc edge_of {box} {
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $::block_width} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $::block_height} { return north }
  return inside
}
set pins {}
set findings {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    lappend findings "$name: no shape in the abstract"
    continue
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  set along [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
  dict set pins $name [dict create direction [string tolower [$mterm getIoType]] \
    layer [[$box getTechLayer] getName] edge $edge position [expr {$along / 2.0 / $dbu}]]
}

# Groups by interface, edge and direction. The interface is the name up to
# its first underscore. A pin off the die edge cannot be reached past the
# blockage, so it is a finding.
set groups {}
set untimed {}
dict for {name pin} $pins {
  set direction [dict get $pin direction]
  if {$name eq $clock_pin} {
    continue
  }
  if {[dict get $pin edge] eq "inside"} {
    lappend findings "$name: not on the die edge"
    continue
  }
  if {![dict exists $model_roles $name]} {
    lappend untimed $name
    continue
  }
  set roles [dict keys [dict get $model_roles $name]]
  if {$roles ne $direction} {
    lappend findings "$name: $direction in the abstract, arcs of an $roles in the model"
    continue
  }
  regexp {^[^_]+} $name interface
  dict lappend groups [list $interface [dict get $pin edge] $direction] $name
}
foreach name [dict keys $model_roles] {
  if {![dict exists $pins $name]} {
    lappend findings "$name: in the model, not in the abstract"
  }
}

# Sample spread along each edge and layer
proc spread {names count} {
  set sorted [lsort -real -index 1 [lmap name $names {list $name [dict get $::pins $name position]}]]
  set total [llength $sorted]
  if {$total <= $count} {
    return [lmap entry $sorted {lindex $entry 0}]
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $sorted [expr {int(($index + 0.5) * $total / $count)} ] 0]
  }
  return $picked
}
set sample {}
foreach key [lsort [dict keys $groups]] {
  set by_layer {}
  foreach name [dict get $groups $key] {
    dict lappend by_layer [dict get $pins $name layer] $name
  }
  set share [expr {int(ceil(double($sample_size) / [dict size $by_layer]))}]
  foreach layer [lsort [dict keys $by_layer]] {
    foreach name [spread [dict get $by_layer $layer] $share] {
      lappend sample [list $key $name]
    }
  }
}

# Top netlist
# Launch registers take their data from the tie cell, so that every path
# from one of them runs through its pin. The inputs without arcs (scan_en)
# are tied low as in functional mode.
set connections {}
set registers {}
set drivers {}
set entries {}
set index 0
foreach item $sample {
  lassign $item key name
  set direction [lindex $key 2]
  set kind [expr {$direction eq "input" ? "in" : "out"}]
  set register trial_${kind}_$index
  set net n_${kind}_$index
  dict set connections $name $net
  if {$direction eq "input"} {
    lappend registers "  $register_master $register (.CLK(clk), .D(tie_low), .QN(q_$index));"
    lappend registers "  $driver_master trial_drive_$index (.A(q_$index), .Y($net));"
    lappend drivers $index
    set probe $register/QN
  } else {
    lappend registers "  $register_master $register (.CLK(clk), .D($net), .QN());"
    set probe $register/D
  }
  set pin [dict get $pins $name]
  lappend entries [list $name $direction [lindex $key 0] [dict get $pin edge] [dict get $pin layer] \
    [format %.3f [dict get $pin position]] $register $probe $net]
  incr index
}
dict set connections $clock_pin clk
set tied 0
foreach name $untimed {
  if {[dict get $pins $name direction] eq "input"} {
    dict set connections $name tie_low
    incr tied
  }
}

# Block ports by bus
set buses {}
dict for {name pin} $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set ports {}
set spare_nets {}
dict for {base bits} $buses {
  if {$bits eq ""} {
    if {[dict exists $connections $base]} {
      lappend ports ".$base\([dict get $connections $base])"
    }
    continue
  }
  set nets {}
  set open {}
  foreach bit [lsort -integer -decreasing $bits] {
    if {[dict exists $connections $base\[$bit\]]} {
      lappend nets [dict get $connections $base\[$bit\]]
    } else {
      set net nc_[expr {[llength $spare_nets] + [llength $open]}]
      lappend nets $net
      lappend open $net
    }
  }
  if {[llength $open] < [llength $bits]} {
    lappend ports ".$base\({[join $nets {, }]})"
    lappend spare_nets {*}$open
  }
}
set netlist $results/trial_top_input.v
set channel [open $netlist w]
puts $channel "module trial_top (clk);"
puts $channel "  input clk;"
puts $channel "  wire tie_low;"
foreach entry $entries {
  puts $channel "  wire [lindex $entry 8];"
}
foreach driver $drivers {
  puts $channel "  wire q_$driver;"
}
foreach net $spare_nets {
  puts $channel "  wire $net;"
}
puts $channel "  $tie_master tie_cell (.L(tie_low));"
puts $channel [join $registers \n]
puts $channel "  bayamo_tbp u_block ([join $ports {, }]);"
puts $channel endmodule
close $channel

set channel [open $results/sample.txt w]
puts $channel "pin direction interface edge layer position register probe net"
foreach entry $entries {
  puts $channel [join $entry " "]
}
close $channel

set counts {}
foreach entry $entries {
  dict incr counts "[lindex $entry 3] [lindex $entry 1]"
}
puts "trial: [dict size $pins] signal pins, [llength $untimed] without arcs ($tied inputs tied low), clock $clock_pin"
puts "trial: [llength $entries] pins sampled in [dict size $groups] groups of interface, edge and direction"
dict for {key count} $counts {
  puts "trial: sampled $key: $count"
}
foreach finding $findings {
  puts "FAIL $finding"
}
if {[llength $findings]} {
  error "trial: [llength $findings] pins of the abstract cannot be sampled"
}

read_verilog $netlist
link_design trial_top
trial_constraints 0
set_flow_parasitics
set_flow_dont_use

# The block origin sits on a common multiple of every routing pitch and of
# the site, so its pins land on the top's tracks.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set site_width 0
set site_height 0
foreach lib [$db getLibs] {
  foreach site [$lib getSites] {
    if {[$site getName] eq "asap7sc7p5t"} {
      set site_width [$site getWidth]
      set site_height [$site getHeight]
    }
  }
}
if {$site_width == 0} {
  error "trial: no site asap7sc7p5t"
}
set step [expr {$site_width * $site_height / [gcd $site_width $site_height]}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    foreach pitch [list [$layer getPitchX] [$layer getPitchY]] {
      set step [expr {$step * $pitch / [gcd $step $pitch]}]
    }
  }
}
set margin [expr {int(ceil($margin_wanted * $dbu / double($step))) * $step}]
set core_space [expr {8 * $site_height}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_space] [microns $core_space] [microns [expr {$die_width - $core_space}]] \
    [microns [expr {$die_height - $core_space}]]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list [microns $margin] [microns $margin]] -orientation R0 -exact
set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x [microns [expr {4 * $site_width}]] -halo_width_y [microns $site_height]
puts [format "trial: die %s x %s um, block at (%s, %s) um, grid %s um" \
  [microns $die_width] [microns $die_height] [microns $margin] [microns $margin] [microns $step]]

# Rails, block supply by global connection
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen
foreach net {VDD VSS} {
  set iterm [$block_inst findITerm $net]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    error "trial: the block's $net pin is not on $net"
  }
}

# Clock port facing the block's clock pin
set clock_entry [dict get $pins $clock_pin]
set clock_position [expr {[dict get $clock_entry position] * $dbu + $margin}]
switch [dict get $clock_entry edge] {
  south { set clock_location [list [microns $clock_position] 0] }
  north { set clock_location [list [microns $clock_position] [microns $die_height]] }
  west { set clock_location [list 0 [microns $clock_position]] }
  east { set clock_location [list [microns $die_width] [microns $clock_position]] }
  default { error "trial: clock pin $clock_pin is not on the die edge" }
}
place_pin -pin_name clk -layer [dict get $clock_entry layer] -location $clock_location -force_to_die_boundary

# Registers and drivers beside their pins
proc place_near {inst_name edge position} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set distance [expr {round($::register_distance * $::dbu)}]
  set along [expr {round($position * $::dbu)}]
  set left $::margin
  set bottom $::margin
  switch $edge {
    south { set x [expr {$left + $along - $width / 2}]; set y [expr {$bottom - $distance - $height}] }
    north { set x [expr {$left + $along - $width / 2}]; set y [expr {$bottom + $::block_height + $distance}] }
    west { set x [expr {$left - $distance - $width}]; set y [expr {$bottom + $along - $height / 2}] }
    east { set x [expr {$left + $::block_width + $distance}]; set y [expr {$bottom + $along - $height / 2}] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach entry $entries {
  lassign $entry name direction interface edge layer position register
  place_near $register $edge $position
  if {$direction eq "input"} {
    place_near trial_drive_[string range $register [string length trial_in_] end] $edge $position
  }
}
set first [lindex $entries 0]
place_near tie_cell [lindex $first 3] [lindex $first 5]
repair_tie_fanout -separation 1 $tie_master/L
detailed_placement
check_placement -verbose

# Clock tree
# The tree builder takes the block's insertion delay from the clock tree arcs
# of the model, which puts the top registers that much after the block pin.
estimate_parasitics -placement
clock_tree_synthesis
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set tree_arrivals {}
foreach entry $entries {
  set clock_pin_of_register [get_pins [lindex $entry 6]/CLK]
  lappend tree_arrivals [get_property $clock_pin_of_register arrival_max_rise]
}
puts [format "trial: clock at the block pin %.1f ps, at the top registers %.1f to %.1f ps (SS, placement)" \
  [get_property [get_pins u_block/$clock_pin] arrival_max_rise] \
  [tcl::mathfunc::min {*}$tree_arrivals] [tcl::mathfunc::max {*}$tree_arrivals]]

write_db $results/trial_cts.odb
