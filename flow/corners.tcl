# ---------------------------------------------------------------
# corners.tcl  Extraction at the sign-off RC corners
# ---------------------------------------------------------------

# Sign-off extracts once with the kit flow's rules and scales the
# capacitance by corner (1.12 at slow, 0.88 at fast, see parasitics.tcl).
# The same scaling goes into the SPEF header here, and each corner reads
# its own copy.
proc ::corner_spefs {nominal} {
  set scales {slow 1.12 fast 0.88}
  set stem [file rootname $nominal]
  set channel [open $nominal r]
  set text [read $channel]
  close $channel
  if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
    error "corners: $nominal has no *C_UNIT 1 PF line"
  }
  foreach corner $::env(CORNERS) {
    set spef ${stem}_$corner.spef
    set channel [open $spef w]
    regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF" scaled
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $spef
  }
}

proc ::extract_corners {nominal} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HLR_RCX_RULES)
  write_spef $nominal
  ::corner_spefs $nominal
}

# Worst setup and hold slack and failing endpoints by corner
proc ::corner_summary {title} {
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach {kind check} {setup max hold min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $check]
      set ends [sta::find_timing_paths -path_delay $check -scenes [sta::find_scene $corner] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      lappend lines [format "%-24s %-5s %-5s %8.3f ns %6d failing endpoints" \
                       $title $corner $kind [expr {$slack * 1e9}] [llength $ends]]
    }
  }
  return $lines
}
