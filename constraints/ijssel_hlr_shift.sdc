# ---------------------------------------------------------------
# ijssel_hlr_shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

set clk_period     40.0
set axi_clk_period 40.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.5  [get_clocks axi_clk]
set_clock_uncertainty -hold  0.5  [get_clocks axi_clk]

# between the clocks
set_clock_uncertainty -setup 0.5 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.5 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.5 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.5 -from [get_clocks axi_clk] -to [get_clocks clk]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Shift mode selects the scan path of every flip-flop, opens every clock
# gate and drives the resets straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held deasserted while a pattern is shifted, since an
# assertion would clear the chains. With the synchronizers bypassed they
# would otherwise reach every reset pin straight from the port. Their
# timing is checked in functional mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# ---------------------------------------------------------------
# Environment
# ---------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

set core_in  [get_ports {rst_n pix_in_valid pix_in_data[*] pix_in_eol pix_in_eof
                         pix_out_ready fs_in_*}]
set core_out [get_ports {pix_in_ready pix_out_valid pix_out_data[*] pix_out_eol pix_out_eof
                         fs_out_*}]
set axi_in   [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                         s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                         s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$core -max [expr {0.2 * $clk_period}]     $core_in
set_input_delay  {*}$core -min 0.0                            $core_in
set_output_delay {*}$core -max [expr {0.2 * $clk_period}]     $core_out
set_output_delay {*}$core -min 0.0                            $core_out
set_input_delay  {*}$axi  -max [expr {0.2 * $axi_clk_period}] $axi_in
set_input_delay  {*}$axi  -min 0.0                            $axi_in
set_output_delay {*}$axi  -max [expr {0.2 * $axi_clk_period}] $axi_out
set_output_delay {*}$axi  -min 0.0                            $axi_out
