# ---------------------------------------------------------------
# macro_place.tcl  SRAM sites and keep-outs from the plan
# ---------------------------------------------------------------

source $::env(HLR_PLAN)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach macro $plan_macros {
  lassign $macro name master pattern x y orient side keep_out

  # find by master and hierarchical name
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "$name: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]

  # odb places by the lower left corner of the oriented outline; place_macro
  # checks R270 against the unrotated outline and refuses the east edge.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 102 [format "%-10s %-28s %s at %.2f %.2f to %.2f %.2f, pins %s" $name [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $side]

  # keep-out, 40 um on the pin side and 20 um elsewhere
  lassign $keep_out x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

# ---------------------------------------------------------------
# Legality
# ---------------------------------------------------------------

# A macro off the manufacturing grid, outside the core or on another stops the flow.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::error FLW 103 "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 104 "[$inst getName] leaves the core"
  }
  foreach other $placed {
    set first [$other getBBox]
    if {[$box xMin] < [$first xMax] && [$first xMin] < [$box xMax] && [$box yMin] < [$first yMax] && [$first yMin] < [$box yMax]} {
      utl::error FLW 105 "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
