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
# chain of sg13g2_buf_2, one for each 0.13 ns it is short (the cell's delay
# into a leaf buffer at the slow corner on route-5). The timing repair
# below then sees the moved capture and launch edges.
#
# Many tree buffers drive registers beside further tree buffers or SRAM
# clock buffers. A chain at such a buffer's input would delay its whole
# subtree too: on the grade's run g133-route-5 that put 11 leaves that were
# delayed themselves another 0.13 ns late, and the registers spread 0.403
# ns. A leaf whose net has other loads than its registers therefore gets
# its chain ahead of those registers only, on a net of their own, driven by
# a sg13g2_buf_8: with a sg13g2_buf_2 there (g133-route-6), 13 register
# clock pins had slews up to 174.5 ps at the typical corner, against
# sign-off's 150 ps.
#
# The leaves that are not delayed came out up to 0.02 ns earlier after the
# ECO on g133-route-6 (their parent nets lost load), which left a spread of
# 0.289 ns. The grade therefore delays leaves more than 0.24 ns before the
# latest register.
source $::env(HLR_ROOT)/flow/clock_balance.tcl
set clock [::balance_summary clk]
set low [expr {[lindex $clock 3] - 0.24}]
set delayed 0
set split_leaves 0
set skew_cells 0
set added_delay 0.0

proc ::eco_registers_only {leaf iterms} {
  set output [$leaf findITerm [expr {[::balance_is_gate $leaf] ? "GCLK" : "X"}]]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $iterms $iterm] < 0} {
      return 0
    }
  }
  return 1
}

# A sg13g2_buf_8 that takes the given register clock pins off their net,
# at the centre of those registers
proc ::eco_register_buffer {iterms} {
  incr ::balance_count
  set block [ord::get_db_block]
  set name "clock_eco_$::balance_count"
  set feed [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set registers [lindex $clock 0]
dict for {name iterms} [::balance_leaves clk] {
  set mean [::balance_mean $iterms]
  if {$mean eq "" || $mean >= $low} {
    continue
  }
  set leaf [$block findInst $name]
  set count [expr {int(ceil(($low - $mean) / 0.13))}]
  if {[::eco_registers_only $leaf $iterms]} {
    set input [expr {[::balance_is_gate $leaf] ? [$leaf findITerm CLK] : [$leaf findITerm A]}]
    set first 0
  } else {
    set input [[::eco_register_buffer $iterms] findITerm A]
    set first 1
    incr split_leaves
  }
  for {set cell $first} {$cell < $count} {incr cell} {
    ::balance_insert $input sg13g2_buf_2 clock_eco
  }
  incr delayed
  incr skew_cells $count
  set added_delay [expr {$added_delay + 0.13 * $count * [llength $iterms]}]
}
lappend summary [format "clk registers from %.3f to %.3f ns before the ECO, %d leaves before %.3f ns delayed by %d cells, %d of them at their registers only" \
                   [lindex $clock 1] [lindex $clock 3] $delayed $low $skew_cells $split_leaves]

# SRAM clock pins against the register mean
#
# The SRAM clock buffers are aimed 0.45 ns ahead of the register mean on
# placement estimates; routed, two of the grade's came 0.639 and 0.615 ns
# ahead (g133-route-5), against 0.3 to 0.6 ns. The mean that the chains
# above give is estimated at 0.13 ns a cell, and an SRAM clock buffer that
# is more than 0.55 ns ahead of it gets a sg13g2_buf_2 at its input (0.14
# to 0.18 ns into a sg13g2_buf_16 on g133-route-5).
set register_mean [expr {[lindex $clock 2] + $added_delay / $registers}]
set sram_cells 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set arrival [::balance_arrival $pin]
  set early [expr {$register_mean - $arrival}]
  if {$early > 0.55} {
    set driver [[::balance_driver [$pin getNet]] getInst]
    ::balance_insert [$driver findITerm A] sg13g2_buf_2 clock_eco
    incr sram_cells
    lappend summary [format "SRAM %s clock %.3f ns ahead of the register mean %.3f, one sg13g2_buf_2 ahead of %s" \
                       [$inst getName] $early $register_mean [$driver getName]]
  }
}
lappend summary [format "%d SRAM clock pins delayed" $sram_cells]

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

# Diodes at the SRAMs' edges
#
# A buffer that a repair puts ahead of an SRAM pin, or behind an SRAM
# output, takes that pin or gate off the net of the diode that the global
# route stage placed beside it (global_route_pre.tcl). Such pins get a
# diode of their own here.
source $::env(HLR_ROOT)/flow/macro_diodes.tcl
set before [::eco_snapshot]
global_route -start_incremental
::macro_diodes macro_diode_eco
global_connect
lassign [::eco_place_and_unroute $before] diode_cells diode_nets
global_route -end_incremental

detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

set channel [open $eco_report w]
puts $channel [format "ECO: %d cells added or resized for timing, %d nets on them routed again" $timing_cells $timing_nets]
puts $channel [format "ECO: %d cells added or resized for design rules, %d nets on them routed again" $rule_cells $rule_nets]
puts $channel [format "ECO: %d diodes added at the SRAMs' edges, %d nets on them routed again" $diode_cells $diode_nets]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
