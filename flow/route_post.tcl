# ---------------------------------------------------------------
# route_post.tcl  Timing ECO on the routed design
# ---------------------------------------------------------------

# The repair before routing works on estimates. Here the routed wires are
# extracted at the sign-off corners, and the misses that remain are fixed
# by new and resized cells only: every other cell is locked, and only the
# nets whose pins changed are routed again.
source $::env(HLR_ROOT)/flow/corners.tcl

set block [ord::get_db_block]
set eco_report $::env(REPORTS_DIR)/5_eco.rpt
file mkdir $::env(RESULTS_DIR)/eco

::extract_corners $::env(RESULTS_DIR)/eco/5_2_route.spef
set summary [::corner_summary "routed"]

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Hold buffers can take more loads than the kit's limit of eight, so the
# design rules are repaired last.
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_design -slew_margin $::env(HLR_SLEW_MARGIN) -cap_margin $::env(HLR_CAP_MARGIN)
lappend summary {*}[::corner_summary "repaired, new nets estimated"]

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Only the changed cells move into place
set locked {}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on changed cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

set channel [open $eco_report w]
puts $channel [format "ECO: %d cells added or resized, %d routed nets rerouted" [llength $changed] $rerouted]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
