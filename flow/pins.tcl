# ---------------------------------------------------------------
# pins.tcl  Pin regions by interface from the plan
# ---------------------------------------------------------------

source $::env(HLR_PLAN)/plan.tcl

foreach region $plan_pins {
  lassign $region group edge from to patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 111 "$group: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
