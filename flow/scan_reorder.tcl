# Scan chain order by clock arrival, after the tree
#
# Placement stitched each chain by location, so many shift paths ran from an
# early leaf of the tree to a later one and needed hold buffers. Each chain
# keeps its flops, but its clk part is now ordered by the flops' arrival at
# the fast corner, latest first, in bands of 6 ps. Within a band the chain
# runs by x, east and west in turn, and the last band runs west so that the
# chain still ends near the west edge. A chain's first flop, which placement
# put next to its scan_in pin, stays first, and the lockup latch and the
# clk_reg flops behind it stay last.

source [file dirname [info script]]/scan_chains.tcl

set arrival_band 6.0
set block [ord::get_db_block]

proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list $inst flop]
    }
    if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      return [list $inst lockup]
    }
    if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      return [list $inst end]
    }
  }
  # Repair may have put buffers or inverters between a flop and the next
  # one. The chain is stitched straight from QN again below.
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

proc flop_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

set description {}
set chain_index 0
while {[set port [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  # walk the chain as placement stitched it
  set net [$port getNet]
  set cells {}
  set gate {}
  while {1} {
    set found [scan_successor $net]
    if {$found eq {}} {
      error "scan reorder: chain $chain_index breaks at net [$net getName]"
    }
    lassign $found inst kind
    if {$kind eq "end"} {
      set gate $inst
      break
    }
    lappend cells [list $inst $kind]
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }

  # The clk part lies between the first flop and the lockup latch; a chain
  # without one is all clk.
  set lockup [lsearch -index 1 $cells lockup]
  set tail_start [expr {$lockup >= 0 ? $lockup : [llength $cells]}]
  set head [lrange $cells 0 0]
  set part [lrange $cells 1 [expr {$tail_start - 1}]]
  set tail [lrange $cells $tail_start end]

  set keyed {}
  foreach cell $part {
    set inst [lindex $cell 0]
    set band [expr {int(floor([flop_arrival $inst] / $arrival_band))}]
    lappend keyed [list $inst $band [lindex [$inst getLocation] 0]]
  }
  set bands [lsort -integer -decreasing -unique [lsearch -all -inline -subindices -index 1 $keyed *]]
  set order {}
  set westward [expr {[llength $bands] % 2 == 1}]
  foreach band $bands {
    set members [lsearch -all -inline -exact -integer -index 1 $keyed $band]
    if {$westward} {
      lappend order {*}[lsort -integer -decreasing -index 2 $members]
    } else {
      lappend order {*}[lsort -integer -index 2 $members]
    }
    set westward [expr {!$westward}]
  }

  # stitch the clk part again
  set previous [[[lindex $head 0 0] findITerm QN] getNet]
  set ordered_cells [list [list [lindex $head 0 0] flop clk]]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend ordered_cells [list $inst flop clk]
  }
  if {$tail eq {}} {
    set next_input [$gate findITerm A]
  } else {
    set next_input [[lindex $tail 0 0] findITerm D]
  }
  $next_input disconnect
  $next_input connect $previous
  foreach cell $tail {
    lassign $cell inst kind
    lappend ordered_cells [list $inst $kind [expr {$kind eq "lockup" ? "clk" : "clk_reg"}]]
  }

  lappend description [list $chain_index $ordered_cells]
  puts "scan reorder: chain $chain_index, [llength $order] clk flops in [llength $bands] arrival bands"
  incr chain_index
}
if {$chain_index == 0} {
  error "scan reorder: no scan_in ports"
}
write_scan_chains $results/cts_scan_chains.json $description
