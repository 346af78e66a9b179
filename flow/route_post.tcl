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
# Edits in place
# ---------------------------------------------------------------

# Cells added or resized since the snapshot are placed with every other
# cell locked, and the nets on them lose their wires, to be routed again.
proc ::eco_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc ::eco_place_and_unroute {before} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets [dict create]
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  return [list [dict size $changed] [dict size $nets]]
}

# ---------------------------------------------------------------
# Clock leaves and timing
# ---------------------------------------------------------------

set before [::eco_snapshot]
global_route -start_incremental

# Register clock skew on the routed tree
#
# The tree is balanced on placement estimates, and its routed arrivals
# spread 0.1 ns wider than estimated (0.40 ns on route-6). Each leaf whose
# registers arrive more than 0.26 ns before the latest register gets a
# chain of sg13g2_buf_2 ahead of it, one for each 0.13 ns it is short (the
# cell's delay into a leaf buffer at the slow corner on route-5). The timing
# repair below then sees the moved capture and launch edges.
source $::env(HLR_ROOT)/flow/clock_balance.tcl
set clock [::balance_summary clk]
set low [expr {[lindex $clock 3] - 0.26}]
set delayed 0
set skew_cells 0
dict for {name iterms} [::balance_leaves clk] {
  set mean [::balance_mean $iterms]
  if {$mean eq "" || $mean >= $low} {
    continue
  }
  set leaf [$block findInst $name]
  set input [expr {[::balance_is_gate $leaf] ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
  set count [expr {int(ceil(($low - $mean) / 0.13))}]
  for {set cell 0} {$cell < $count} {incr cell} {
    ::balance_insert $input sg13g2_buf_2 clock_eco
  }
  incr delayed
  incr skew_cells $count
}
lappend summary [format "clk registers from %.3f to %.3f ns before the ECO, %d leaves before %.3f ns delayed by %d sg13g2_buf_2" \
                   [lindex $clock 1] [lindex $clock 3] $delayed $low $skew_cells]

repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
lappend summary {*}[::corner_summary "repaired, new nets estimated"]

lassign [::eco_place_and_unroute $before] timing_cells timing_nets
global_route -end_incremental

# ---------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------

# Hold buffers can take more loads than the kit's limit of eight, so the
# design rules are repaired last. A net that the repair adds has no route
# while it runs, and on route-6 a buffer that it sized for an unrouted net
# drove 335 fF against a limit of 300. The rules are therefore repaired on
# the global routes, which now include every new net.
estimate_parasitics -global_routing
set before [::eco_snapshot]
global_route -start_incremental
repair_design -slew_margin $::env(HLR_SLEW_MARGIN) -cap_margin $::env(HLR_CAP_MARGIN)
lassign [::eco_place_and_unroute $before] rule_cells rule_nets
global_route -end_incremental

detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

set channel [open $eco_report w]
puts $channel [format "ECO: %d cells added or resized for timing, %d nets on them routed again" $timing_cells $timing_nets]
puts $channel [format "ECO: %d cells added or resized for design rules, %d nets on them routed again" $rule_cells $rule_nets]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
