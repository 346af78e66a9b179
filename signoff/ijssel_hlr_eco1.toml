# ---------------------------------------------------------------
# ijssel_hlr_eco1.toml  Sign-off of release 1.1, an ECO on release 1.0
# ---------------------------------------------------------------

include = "signoff/ijssel_hlr.limits.toml"
design  = "build/eco1/src/design.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco1/flow/results/1_2_yosys.v"
odb   = "build/eco1/flow/results/6_final.odb"
gds   = "build/eco1/flow/results/6_final.gds"

# ---------------------------------------------------------------
# Start and what the ECO keeps
# ---------------------------------------------------------------

[frozen]
start  = "build/flow/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_78651_", "_78714_"]
reason = "the two gates of the old next-state logic of u_knee.pass_done and u_regs.pass_done_flag drive nothing after the patch and are removed (eco.rpt)"

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------

# Cells: the patched netlist's cones of the two registers hold 33 logic
# cells besides buffers. A cone net is taken from the release where a
# release net computes the same function of the same register outputs and
# has room for a load under the fanout limit of 8, and 4 cells are copied
# (build/eco1/cone.rpt). The release's next-state logic of the two
# registers that drives nothing else is 2 gates. No cell moves or resizes.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets: 11 whose pins change (7 release nets that gain or lose a pin and
# 4 new nets, the "touched" lines of eco.rpt), the 2 output nets of the
# removed gates, which sign-off counts as rerouted, and at most 10 held
# neighbours that the routing passes release beside the touched pins.
[[goal]]
figure = "nets_rerouted"
max = 23

# Slack: setup at the slow corner within 2% of the period of release 1.0's
# +0.388 ns, and hold at the fast corner no more than 10 ps below its
# +0.058 ns, in both modes.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.221

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.048

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.048

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ijssel_hlr_func.sdc", "constraints/ijssel_hlr_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ijssel_hlr_shift.sdc", "constraints/ijssel_hlr_scan.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Clocks and crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "board resets, asserted asynchronously, synchronized in their own domain"

# ---------------------------------------------------------------
# Scan inserted in the flow
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and chains stitched after placement"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0b00) or SLVERR (0b10) only, so bit 0 of each response is always 0"

# ---------------------------------------------------------------
# Faults the bench must catch
# ---------------------------------------------------------------

[[fault]]
patch = "tests/cases/eco1_faults/clear_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_faults/clear_data_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_faults/clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1_faults/busy_falls_late.patch"
fails = "bench"
