# ---------------------------------------------------------------
# power_estimate.tcl  Power of a placed design before routing
# ---------------------------------------------------------------
#
# openroad -exit -no_splash scripts/power_estimate.tcl, with the environment
#   HLR_ODB       database after the tree or global routing
#   HLR_SDC       its SDC
#   HLR_ACTIVITY  activity file of sign-off's gate simulation of that netlist
# Wires are estimated from the placement at the typical corner. The figure
# is an estimate for judging the tree before routing, not sign-off's power.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db  $::env(HLR_ODB)
read_sdc $::env(HLR_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The activity file fills an array of its own namespace and applies it
namespace eval ::so {}
source $::env(HLR_ACTIVITY)
report_power

# ---------------------------------------------------------------
# Buffers, delay cells, gates and registers by cell
# ---------------------------------------------------------------

set power [dict create]
set count [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {![regexp {^sg13g2_(buf|dly|slgcp|sdfrbpq)} $cell]} {
    continue
  }
  if {![dict exists $power $cell]} {
    dict set power $cell 0.0
  }
  dict incr count $cell
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set power $cell [expr {[dict get $power $cell] + $total}]
}
foreach cell [lsort [dict keys $power]] {
  puts [format "cell %-22s %6d %8.3f mW" $cell [dict get $count $cell] [expr {[dict get $power $cell] * 1e3}]]
}
