# ---------------------------------------------------------------
# wide_outline.tcl  Floorplan under an outline 10% too large
# ---------------------------------------------------------------
#
# Run from the project's root:
#   HLR_ODB=2_floorplan.odb HLR_OUT=bad.odb openroad -exit tests/cases/utilization_bad/wide_outline.tcl
# The rows are rebuilt for die and core grown by 10% each way, as a stale
# outline override would give, so the start utilization drops by about a sixth.

read_db $::env(HLR_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getName]

set scale 1.1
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
