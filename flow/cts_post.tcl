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

# The padding and the core tree are built of the same buffer and wire, so
# the placement estimate errs alike on both, and the aim is the estimated
# register mean itself.
::balance_axi $mean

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
