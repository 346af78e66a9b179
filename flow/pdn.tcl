# ---------------------------------------------------------------
# pdn.tcl  Power grid with SRAM macro grids
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------

# The TopMetal1 pitch of 34.2 um puts a VDD strap inside the 38.8 um VDD!
# band of a rotated SRAM wherever it stands; the drop would allow far more.
# Single-cut stacks from the rails keep Metal2 to Metal4 open for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 34.2 -offset 6.0 -spacing 14.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# ---------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------

# upright macros, Metal5 across the Metal4 supply pins
define_pdn_grid -name sram_upright -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX R180 MY} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe  -grid sram_upright -layer Metal5 -width 2.0 -pitch 22.68 -offset 5.0 -spacing 9.34
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Rotated macros have their Metal4 pins parallel to Metal5, so the
# TopMetal1 straps above them drop onto the pins through stacked vias.
define_pdn_grid -name sram_rotated -macro -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
