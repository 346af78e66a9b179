# ---------------------------------------------------------------
# scan_replace.tcl  Scan flip-flops and their enable
# ---------------------------------------------------------------

# scan_replace crashes on IHP once the power grid is built, so it runs here.
scan_replace

set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set count  0
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable eq "NULL" || [string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  $scan_enable connect $enable
  incr count
}
utl::info FLW 121 "$count scan flip-flops take scan_en"
