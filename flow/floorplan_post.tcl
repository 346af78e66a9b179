# ---------------------------------------------------------------
# floorplan_post.tcl  Constraint check and scan replacement
# ---------------------------------------------------------------

# An unconstrained endpoint or an unclocked register stops the flow.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]} {
  utl::error FLW 141 "check_setup found unconstrained or unclocked logic"
}

source $::env(HLR_ROOT)/flow/scan_replace.tcl
