# Pin access of the block in the routed top of the trial

read_db $::env(TRIAL_DB)
set sample [open $::env(TRIAL_SAMPLE_FILE)]
set sampled {}
foreach line [lrange [split [string trim [read $sample]] \n] 1 end] {
  lappend sampled [lindex $line 0]
}
close $sample

set block [ord::get_db_block]
set inst [$block findInst u_block]
if {$inst eq "NULL"} {
  error "access: no block instance u_block in $::env(TRIAL_DB)"
}
if {[$inst getOrient] ne "R0"} {
  error "access: the block is placed [$inst getOrient], the check takes R0 only"
}
lassign [$inst getOrigin] origin_x origin_y

# With TRIAL_ACCESS_FAULTS set, the first sampled pin's net loses its wire,
# and the second's wire is replaced by a copy of the third's, which reaches
# the wrong pin.
if {[info exists ::env(TRIAL_ACCESS_FAULTS)]} {
  if {[llength $sampled] < 3} {
    error "access: too few sampled pins to plant the faults"
  }
  lassign [lmap pin [lrange $sampled 0 2] {[$inst findITerm $pin] getNet}] unrouted wrong donor
  odb::dbWire_destroy [$unrouted getWire]
  odb::dbWire_destroy [$wrong getWire]
  set copy [odb::dbWire_create $wrong]
  $copy append [$donor getWire]
  puts "access: faults planted at [join [lrange $sampled 0 2] {, }]: [$unrouted getName] unrouted,\
    [$wrong getName] with a copy of the wire of [$donor getName]"
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Wire shapes by layer, a via on both of its layers
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict lappend shapes [$layer getName] $box
      }
    } else {
      dict lappend shapes [[$shape getTechLayer] getName] $box
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $iterator
  return $shapes
}

# A pin counts as reached where a shape of its net's wire on the pin's layer
# touches the pin. Pins on nets with no other terminal are left out.
set checked 0
set findings {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr checked
  set name [[$iterm getMTerm] getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend findings "$name: unrouted (net [$net getName])"
    continue
  }
  set shapes [wire_shapes $wire]
  set reached 0
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      set pin_box [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
        [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
      if {[dict exists $shapes $layer]} {
        foreach wire_box [dict get $shapes $layer] {
          if {[touches $pin_box $wire_box]} {
            set reached 1
          }
        }
      }
    }
  }
  if {!$reached} {
    lappend findings "$name: no wire of net [$net getName] reaches the pin on [join [lsort -unique $layers] /]"
  }
}

# router violations
set report [open $::env(TRIAL_DRC)]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} {
  lappend findings "the router left $violations violations ($::env(TRIAL_DRC))"
}

if {$checked == 0} {
  lappend findings "no connected pin of the block to check"
}
puts "access: $checked connected pins of the block checked, [llength $sampled] of them sampled, $violations router violations"
foreach finding [lrange $findings 0 19] {
  puts "FAIL $finding"
}
if {[llength $findings]} {
  error "access: [llength $findings] pins without access or other faults"
}
puts "access: PASS, every connected pin of the block reached on its layer"
