# Scan chain stitching
#
# Sixteen chains of equal length, scan_in[i] to scan_out[i], in placement
# order. The clk_reg flops come first, then the clk flops, each sorted by
# height. The bands of that order go to the chains by the height of their
# scan_in pins, lowest first. Each chain starts at the clk flop nearest to
# its scan_in pin, then runs east along its band's lower half and back west
# along its upper half, so that both ends lie near the west edge. The one
# band with clk_reg flops takes them last, behind a lockup latch that is
# transparent while the launching clock is low. SDFH has only QN, so every
# flop inverts.

source [file dirname [info script]]/scan_chains.tcl

set chain_count 16
set block [ord::get_db_block]
set db [ord::get_db]

# clock branch: clk_reg if the clock passes the register clock gate
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return clk
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]] && [string match *u_clock_reset* [$source getName]]} {
      return clk_reg
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return clk
    }
    set net [$input getNet]
  }
  return clk
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_branch $inst]]
  }
}
set total [llength $flops]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove what drove a scan output before, such as its tie cell and buffer.
proc drop_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set source [$driver getInst]
    set next NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    if {$next ne "NULL" && [llength [$next getITerms]] == 0 && [llength [$next getBTerms]] == 0} {
      odb::dbNet_destroy $next
      set next NULL
    }
    set net $next
  }
}

set scan_enable [port_net scan_en]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set description {}
set flops [lsort -integer -index 2 $flops]
set flops [concat [lsearch -all -inline -index 3 $flops clk_reg] [lsearch -all -inline -index 3 $flops clk]]

# bands of equal length
set bands {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$total / $chain_count + ($index < $total % $chain_count)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  foreach flop $band {
    set band_of([lindex $flop 0]) $index
  }
  lappend bands $band
  incr start $length
}

# chains by the height of their scan_in pins
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pins [list $chain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pins [lsort -integer -index 2 $pins]

proc distance {flop x y} {
  return [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}]
}

# Each chain starts at the clk flop nearest to its scan_in pin, so that the
# pin's net stays short. A head from another band is exchanged for the flop
# of this band nearest to it, so that every band keeps its length.
set heads {}
set branch clk
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $pins $index] chain pin_x pin_y
  set band [lindex $bands $index]
  set head {}
  foreach flop $flops {
    if {[lindex $flop 3] ne $branch || [dict exists $heads [lindex $flop 0]]} {
      continue
    }
    if {$head eq {} || [distance $flop $pin_x $pin_y] < [distance $head $pin_x $pin_y]} {
      set head $flop
    }
  }
  set donor $band_of([lindex $head 0])
  if {$donor != $index} {
    set swap {}
    foreach flop $band {
      if {[lindex $flop 3] ne $branch || [dict exists $heads [lindex $flop 0]]} {
        continue
      }
      if {$swap eq {} || [distance $flop [lindex $head 1] [lindex $head 2]] < [distance $swap [lindex $head 1] [lindex $head 2]]} {
        set swap $flop
      }
    }
    set donor_band [lindex $bands $donor]
    lset donor_band [lsearch -exact -index 0 $donor_band [lindex $head 0]] $swap
    lset bands $donor $donor_band
    lset band [lsearch -exact -index 0 $band [lindex $swap 0]] $head
    lset bands $index $band
    set band_of([lindex $swap 0]) $donor
    set band_of([lindex $head 0]) $index
  }
  dict set heads [lindex $head 0] $chain
  set head_of($chain) $head
  puts [format "scan chain %d: head %s, %.1f um from scan_in" $chain [[lindex $head 0] getName] \
    [expr {[distance $head $pin_x $pin_y] / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $pins $index 0]
  set band [lsort -integer -index 2 [lindex $bands $index]]
  set length [llength $band]
  set head $head_of($chain)
  set band [lsearch -exact -all -inline -not -index 0 $band [lindex $head 0]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
  set order [concat [list $head] [lsearch -all -inline -index 3 $order clk] [lsearch -all -inline -index 3 $order clk_reg]]

  set previous [port_net "scan_in\[$chain\]"]
  set branch [lindex $order 0 3]
  set cells {}
  foreach flop $order {
    lassign $flop inst x y flop_branch
    if {$flop_branch ne $branch} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[[lindex $cells end 0] findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $previous
      lappend cells [list $lockup lockup $branch]
      set branch $flop_branch
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $cells]"]
      [$inst findITerm QN] connect $previous
    }
    lappend cells [list $inst flop $flop_branch]
  }

  # scan_out is held low outside shift
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_driver $old_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation [lindex $order end 1] [lindex $order end 2]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm Y] connect $out_net
  $out_port connect $out_net

  lappend description [list $chain $cells]
  puts "scan chain $chain: $length flops[expr {[llength $cells] > $length ? ", one lockup latch" : ""}]"
}

write_scan_chains $results/scan_chains.json [lsort -integer -index 0 $description]
