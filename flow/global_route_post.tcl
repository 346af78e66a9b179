# ---------------------------------------------------------------
# global_route_post.tcl  Fanout and slew after the hold repair
# ---------------------------------------------------------------

# Hold buffers from the timing repair can take more than the kit's eight
# loads, and the repair of design rules runs ahead of it, so it runs once
# more here on the routed estimate.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout.rpt

repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_fanout.log
estimate_parasitics -global_routing
