# ---------------------------------------------------------------
# global_place_report.tcl  Slow-corner timing after global placement
# ---------------------------------------------------------------

set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report

# DEF for the picture and the floorplan check
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
