# ---------------------------------------------------------------
# pins.tcl  Signal pins of release 1.0, fixed
# ---------------------------------------------------------------

# The grade is a drop-in for release 1.0, so every signal pin takes the
# shape that the release database gave it and is fixed before the placer
# sees it. The list is generated from that database by release_pins.py.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set channel [open $::env(HLR_ROOT)/grade/release_pins.txt r]
set count 0
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x1 y1 x2 y2
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 131 "release pin $name is not a port of the netlist"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  incr count
}
close $channel

foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![llength [$term getBPins]]} {
    utl::error FLW 132 "port [$term getName] has no release pin"
  }
}
utl::info FLW 133 "$count signal pins placed from release 1.0 and fixed"
