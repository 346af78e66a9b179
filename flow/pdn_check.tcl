# ---------------------------------------------------------------
# pdn_check.tcl  Supply connectivity of the floorplan
# ---------------------------------------------------------------

# Every supply pin, the SRAMs' included, must reach the grid: an
# unconnected one stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
