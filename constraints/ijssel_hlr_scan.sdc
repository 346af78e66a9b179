# ---------------------------------------------------------------
# ijssel_hlr_scan.sdc  Scan port budgets, read after each mode
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]
set core_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set axi_budget  [expr {0.2 * [get_property [get_clocks axi_clk] period]}]

# controls
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $core_budget $scan_control
set_input_delay {*}$core -min 0.0          $scan_control

# chains on clk
set_input_delay  {*}$core -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max $core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# chain on axi_clk
set_input_delay  {*}$axi -max $axi_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$axi -min 0.0         [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max $axi_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0         [get_ports {scan_out[7]}]
