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
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

set channel [open $eco_report w]
puts $channel [format "ECO: %d cells added or resized, %d nets on them routed again" [llength $changed] [dict size $rerouted]]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
