# ---------------------------------------------------------------
# ijssel_hlr_func.sdc  Functional mode constraints
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

set clk_period     8.333
set axi_clk_period 16.666

create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is clk divided by two outside the block and is timed with the
# same origin. Its period is exactly twice clk's, because 16.667 would let
# the edges drift apart by 1 ps a cycle and leave a 1 ps setup window.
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

# Functional mode holds scan shift and the reset synchronizer bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# pixel in
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_eol pix_in_eof}]
set_input_delay  {*}$core -max 3.3 $pixel_in
set_input_delay  {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 3.3 [get_ports pix_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_in_ready]

# pixel out
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_out_eol pix_out_eof}]
set_output_delay {*}$core -max 3.8 $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out
set_input_delay  {*}$core -max 4.2 [get_ports pix_out_ready]
set_input_delay  {*}$core -min 0.0 [get_ports pix_out_ready]

# frame-store pass-through
set_input_delay  {*}$core -max 4.6 [get_ports fs_in_*]
set_input_delay  {*}$core -min 0.0 [get_ports fs_in_*]
set_output_delay {*}$core -max 4.6 [get_ports fs_out_*]
set_output_delay {*}$core -min 0.0 [get_ports fs_out_*]

# AXI4-Lite
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                        s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi -max 7.5 $axi_in
set_input_delay  {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max 7.5 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out

# resets
set_input_delay {*}$core -max [expr {0.2 * $clk_period}]     [get_ports rst_n]
set_input_delay {*}$core -min 0.0                            [get_ports rst_n]
set_input_delay {*}$axi  -max [expr {0.2 * $axi_clk_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi  -min 0.0                            [get_ports axi_rst_n]

# ---------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of its
# synchronizer here. Its delay is bounded to one period and its hold
# check is dropped, because the second stage resolves a late edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise, into its own synchronizer on axi_clk.
set_max_delay $axi_clk_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
