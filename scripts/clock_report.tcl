# ---------------------------------------------------------------
# clock_report.tcl  Skew and insertion delay by sink group
# ---------------------------------------------------------------
#
# openroad -exit -no_splash scripts/clock_report.tcl, with the environment
#   HLR_ODB, HLR_SPEF, HLR_CORNER (slow or fast), HLR_SDC, HLR_REPORT
#   HLR_DESIGN_PERIOD  the design's clk period (ns)
# Exits with 1 when a group misses the clock plan's targets, when a group
# has no sink, or when the constraints' clk period is not the design's.
# An empty HLR_SPEF estimates the wires from the placement, for a
# database before routing.

set corner  $::env(HLR_CORNER)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory  [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# ---------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cells}.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${memory}.lib
}
read_db $::env(HLR_ODB)
if {$::env(HLR_SPEF) ne ""} {
  read_spef $::env(HLR_SPEF)
} else {
  set ::env(HLR_RC_CORNER) $corner
  source [file dirname [info script]]/../flow/parasitics.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
foreach sdc $::env(HLR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Period against the design
if {[llength [get_clocks -quiet clk]] != 1} {
  puts "clock report ($corner): the constraints define no clock clk"
  exit 1
}
set period [get_property [get_clocks clk] period]
set design $::env(HLR_DESIGN_PERIOD)
set period_line [format "clk period %.3f ns, design %.3f ns" $period $design]
puts $period_line
if {abs($period - $design) > 0.0005} {
  file delete -force $::env(HLR_REPORT)
  puts [format "clock report (%s): clk period %.3f ns differs from the design's %.3f ns" $corner $period $design]
  exit 1
}

# ---------------------------------------------------------------
# Arrivals by group
# ---------------------------------------------------------------

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend values $arrival
    }
  }
  return [lsort -real $values]
}

set clock_pins [get_pins -hierarchical */CLK]
set groups [dict create]
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {[string match *u_cell/CLK $name]} {
    dict lappend groups $clock/gate $pin
  } else {
    dict lappend groups $clock/register $pin
  }
}
dict set groups clk/sram [get_pins -hierarchical *A_CLK]

set report [open $::env(HLR_REPORT) w]
puts $report "Clock arrivals at the $corner corner (ns)"
puts $report $period_line
puts $report [format "%-14s %6s %8s %8s %8s %8s" group sinks min mean max spread]
set mean [dict create]
set spread [dict create]
foreach key [lsort [dict keys $groups]] {
  set values [arrivals [dict get $groups $key]]
  if {[llength $values] == 0} {
    puts "clock report: group $key has no timed sink"
    exit 1
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low  [lindex $values 0]
  set high [lindex $values end]
  dict set mean $key [expr {$total / [llength $values]}]
  dict set spread $key [expr {$high - $low}]
  puts $report [format "%-14s %6d %8.3f %8.3f %8.3f %8.3f" $key [llength $values] $low [dict get $mean $key] $high [dict get $spread $key]]
}

# ---------------------------------------------------------------
# Targets of the clock plan
# ---------------------------------------------------------------

set misses {}
if {[dict get $spread clk/register] > 0.3} {
  lappend misses "clk registers spread [format %.3f [dict get $spread clk/register]] ns, above 0.3"
}
# The early SRAM clock serves the reads and the SRAM input hold, which
# bind at the slow corner. At the fast corner it must stay early.
set early [expr {[dict get $mean clk/register] - [dict get $mean clk/sram]}]
foreach value [arrivals [dict get $groups clk/sram]] {
  set pin_early [expr {[dict get $mean clk/register] - $value}]
  if {$corner eq "slow" && ($pin_early < 0.3 || $pin_early > 0.6)} {
    lappend misses "an SRAM clock pin [format %.3f $pin_early] ns before the registers, outside 0.3 to 0.6"
  }
  if {$corner eq "fast" && $pin_early <= 0.0} {
    lappend misses "an SRAM clock pin [format %.3f $pin_early] ns before the registers, not early"
  }
}
puts $report [format "SRAM clock pins early by %.3f ns" $early]
puts $report [format "axi_clk registers after clk registers by %.3f ns" [expr {[dict get $mean axi_clk/register] - [dict get $mean clk/register]}]]
set match [expr {abs([dict get $mean axi_clk/register] - [dict get $mean clk/register])}]
if {$match > 0.15} {
  lappend misses "axi_clk insertion differs from clk by [format %.3f $match] ns, above 0.15"
}

foreach miss $misses {
  puts $report "MISS $miss"
}
close $report

puts "clock report ($corner): [llength $misses] misses"
foreach miss $misses {
  puts "  $miss"
}
if {[llength $misses] > 0} {
  exit 1
}
