# ---------------------------------------------------------------
# cts_post.tcl  Clock plan on the built tree, then timing repair
# ---------------------------------------------------------------

source $::env(HLR_ROOT)/flow/clock_balance.tcl

# ---------------------------------------------------------------
# Register leaves, SRAM clocks and axi_clk
# ---------------------------------------------------------------

estimate_parasitics -placement
set start [::balance_summary clk]
set mean  [lindex $start 2]
puts [format "cts_post: %d clk registers from %.3f to %.3f ns, mean %.3f" \
        [lindex $start 0] [lindex $start 1] [lindex $start 3] $mean]
::balance_registers [expr {$mean - 0.15}] [expr {$mean + 0.15}] 4

set mean [lindex [::balance_summary clk] 2]
::balance_srams $::sram_clock_pins [expr {$mean - 0.45}]

# The placement estimate puts the core tree later than the routed
# extraction does (0.14 to 0.18 ns at the slow corner on run route-3),
# and the compact axi_clk padding within 0.02 ns. The padding also scales
# down more at the fast corner, being all cells. Aiming 0.10 ns before the
# estimated mean lands the routed trees about 0.05 ns apart at the slow
# corner and about as far the other way at the fast one.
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
