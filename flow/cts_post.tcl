# ---------------------------------------------------------------
# cts_post.tcl  Port budgets on the built tree, then timing repair
# ---------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only
# now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(HLR_ROOT)/flow/ijssel_hlr_flow.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
