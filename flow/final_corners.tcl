# ---------------------------------------------------------------
# final_corners.tcl  Routed timing at the sign-off corners
# ---------------------------------------------------------------

# Run through ORFS (make run) for its corner libraries. The constraints
# are the sign-off modes', read as sign-off reads them, and each corner
# reads the final extraction at its own RC scaling.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HLR_ROOT)/flow/corners.tcl

set mode $::env(HLR_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb
::corner_spefs $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(HLR_ROOT)/constraints/ijssel_hlr_$mode.sdc
read_sdc $::env(HLR_ROOT)/constraints/ijssel_hlr_scan.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(REPORTS_DIR)/6_corners_$mode.rpt w]
puts $channel [join [::corner_summary "final $mode"] \n]
close $channel

foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/6_corners_${mode}_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format end >> $::env(REPORTS_DIR)/6_corners_${mode}_$corner.rpt
}
