# ---------------------------------------------------------------
# narrow_outline.tcl  Floorplan under an outline 5% too small
# ---------------------------------------------------------------
#
# Run from the project's root:
#   HLR_ODB=2_floorplan.odb HLR_OUT=bad.odb openroad -exit tests/cases/floorplan_bad/narrow_outline.tcl
# The rows are rebuilt for die and core shrunk by 5% each way, so the start
# utilization rises by about a tenth, past the grade's 56% from anything
# above 50.6%. The aspect stays, to leave utilization the only failure.

read_db $::env(HLR_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getName]

set scale 0.95
set die_area  {}
set core_area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend die_area [expr {$scale * $value / $units}]
}
foreach value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  lappend core_area [expr {$scale * $value / $units}]
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
write_db $::env(HLR_OUT)
