# ---------------------------------------------------------------
# cts_post.tcl  Clock plan on the built tree, then timing repair
# ---------------------------------------------------------------

source $::env(HLR_ROOT)/flow/clock_balance.tcl

# ---------------------------------------------------------------
# Register leaves, SRAM clocks and axi_clk
# ---------------------------------------------------------------

::balance_fanout
detailed_placement
estimate_parasitics -placement
set start [::balance_summary clk]
set mean  [lindex $start 2]
puts [format "cts_post: %d clk registers from %.3f to %.3f ns, mean %.3f" \
        [lindex $start 0] [lindex $start 1] [lindex $start 3] $mean]
::balance_registers [expr {$mean - 0.15}] [expr {$mean + 0.15}] 4

set mean [lindex [::balance_summary clk] 2]
::balance_srams $::sram_clock_pins [expr {$mean - 0.45}]

# The placement estimate puts both trees later than the routed extraction
# does, the core tree by more: with the aim at the estimated register mean,
# axi_clk arrived 0.18 ns after clk at the slow corner and 0.06 ns at the
# fast one once routed. Aiming 0.10 ns early centres both corners.
::balance_axi [expr {$mean - 0.10}]

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Constraints on the built tree and repair
# ---------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only
# now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(HLR_ROOT)/flow/ijssel_hlr_flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
