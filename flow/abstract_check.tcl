# The abstract LEF read back: every pin of the database, on the edge and
# layers of its interface, and blockages over the die

read_db $::env(VIEW_DB)
set abstract $::env(ABSTRACT_LEF)
read_lef $abstract

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set master [[ord::get_db] findMaster bayamo_tbp]
if {$master eq "NULL"} {
  error "abstract check: $abstract holds no macro bayamo_tbp"
}

# Edge, layers and span along the edge (um) of each interface. The TX DMA
# pins sit on the north edge in the base and the 1.2 GHz level, which keeps
# the base's pins, and on the east edge after the ECO and in the compact
# level.
set interfaces {
  phy   {phy*}                                  south {M5 M7} {0 *}
  clock {clk}                                   south {M5}    {0 *}
  qm    {qm*}                                   west  {M4 M6} {0 *}
  axil  {axil_*}                                west  {M4 M6} {0 *}
  reset {rst_n reg_rst_n clk_reg_phase}         west  {M4 M6} {0 *}
  scan  {scan_*}                                west  {M4 M6} {0 *}
}
switch $::env(VIEW_REVISION) {
  base - fast {lappend interfaces dma {dma*} north {M5 M7} [list [expr {$width * 2 / 3}] $width]}
  eco {lappend interfaces dma {dma*} east {M4 M6} {40 77}}
  compact {lappend interfaces dma {dma*} east {M4 M6} {30 72}}
  default {error "abstract check: unknown revision $::env(VIEW_REVISION)"}
}

proc edge_of {box} {
  lassign $box left bottom right top
  if {$left == 0} { return west }
  if {$right == $::width} { return east }
  if {$bottom == 0} { return south }
  if {$top == $::height} { return north }
  return inside
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($::dbu)}
  }
}

# pins of the database
set expected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  dict set expected [$bterm getName] [lsort $shapes]
}

set failures {}
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $shapes
    continue
  }
  if {![dict exists $expected $name]} {
    lappend failures "$name: pin of the LEF, not of the database"
    continue
  }
  if {[lsort $shapes] ne [dict get $expected $name]} {
    lappend failures "$name: shapes [lsort $shapes] in the LEF, [dict get $expected $name] in the database"
  }
  dict unset expected $name
  dict set found $name $shapes
}
foreach name [dict keys $expected] {
  lappend failures "$name: pin of the database, missing in the LEF"
}

# each interface on its edge
set positions {}
set layers_used {}
dict for {name shapes} $found {
  set interface ""
  foreach {label patterns edge layers span} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $label
      }
    }
    if {$interface ne ""} break
  }
  if {$interface eq ""} {
    lappend failures "$name: in no interface"
    continue
  }
  lassign $span low high
  if {$high eq "*"} {
    set high [expr {$edge in {north south} ? $width : $height}]
  }
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    set side [edge_of [lrange $shape 1 end]]
    set position [expr {$side in {north south} ? ($left + $right) / 2 : ($bottom + $top) / 2}]
    if {$side ne $edge || $layer ni $layers || $position < $low || $position > $high} {
      lappend failures [format "%s: on the %s edge at %.3f um on %s, expected the %s edge from %.3f to %.3f um on %s" \
        $name $side $position $layer $edge $low $high [join $layers {, }]]
      continue
    }
    dict lappend positions $interface $position
    dict set layers_used $interface $layer 1
  }
}

# supply pins on M9 and blockages on every layer in use
set straps {}
foreach net {VDD VSS} {
  set shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  if {$layers ne "M9"} {
    lappend failures "$net: supply pin on {$layers}, expected M9"
  }
  lappend straps [llength $shapes]
}
set blocked {}
foreach box [$master getObstructions] {
  if {[microns $box] eq [list 0.0 0.0 $width $height]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    lappend failures "$layer: not blocked over the whole die"
  }
}

puts [format "abstract check: %d signal pins, %d VDD and %d VSS straps on M9" [dict size $found] {*}$straps]
foreach {interface patterns edge layers span} $interfaces {
  if {[dict exists $positions $interface]} {
    set spread [dict get $positions $interface]
    puts [format "abstract check: %-6s %-6s %-6s %8.3f to %8.3f um %5d pins" $interface $edge \
      [join [lsort [dict keys [dict get $layers_used $interface]]] /] \
      [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [llength $spread]]
  }
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "abstract check: [llength $failures] faults in $abstract"
}
puts "abstract check: PASS"
