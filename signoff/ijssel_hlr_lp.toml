# ---------------------------------------------------------------
# ijssel_hlr_lp.toml  Sign-off of release 1.2, power recovery at 120 MHz
# ---------------------------------------------------------------

include = "signoff/ijssel_hlr_lp.limits.toml"
design  = "build/lp/design.json"
patience = 4

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/lp/flow/results/1_2_yosys.v"
odb   = "build/lp/flow/results/6_final.odb"
gds   = "build/lp/flow/results/6_final.gds"

# ---------------------------------------------------------------
# Drop-in for release 1.0
# ---------------------------------------------------------------

[frozen]
start = "build/flow/results/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/lp/src/constraints/ijssel_hlr_func.sdc", "build/lp/src/constraints/ijssel_hlr_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/lp/src/constraints/ijssel_hlr_shift.sdc", "build/lp/src/constraints/ijssel_hlr_scan.sdc"]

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
# Faults of release 1.1 that the bench must catch
# ---------------------------------------------------------------

[[fault]]
patch = "tests/cases/lp_faults/clear_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lp_faults/clear_data_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lp_faults/clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lp_faults/busy_falls_late.patch"
fails = "bench"
