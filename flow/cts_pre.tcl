# ---------------------------------------------------------------
# cts_pre.tcl  SRAM clock pins off the register tree
# ---------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers.
# They are taken off the clock net here and joined to the built tree at
# an earlier point by cts_post.tcl, so that the reads start early.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName]/A_CLK is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::sram_clock_pins] != 7} {
  error "cts_pre: found [llength $::sram_clock_pins] SRAM clock pins, not 7"
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
