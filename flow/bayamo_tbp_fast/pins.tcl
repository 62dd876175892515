# The level keeps the base's pins exactly, shape for shape, so that it drops
# into the base's place in the top floorplan. pin_boxes.txt is written from
# the base's floorplan by scripts/pin_list.py.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set pin_file [open [file join [file dirname [info script]] pin_boxes.txt]]
set pin_count 0
foreach line [split [read $pin_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  $pin setPlacementStatus FIRM
  incr pin_count
}
close $pin_file

# Every signal port must have its pin.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"
      && [llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}
puts "pins: $pin_count pins at the base's places"
