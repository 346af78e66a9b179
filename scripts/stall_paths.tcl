# ---------------------------------------------------------------
# stall_paths.tcl  Stall path report on the routed design
# ---------------------------------------------------------------
#
# openroad -exit -no_splash scripts/stall_paths.tcl, with the environment
#   HLR_ODB            routed database
#   HLR_SPEF           sign-off parasitics of that database at this corner
#   HLR_CORNER         slow or fast, one corner a session
#   HLR_SDC            SDC files, the functional mode first
#   HLR_EXTRA_SDC      SDC files read after the period check
#   HLR_DESIGN_PERIOD  the design's clk period (ns)
#   HLR_REPORT         report file
#   HLR_RUN            name of the run, for the report's title
# Exits with 1 when a stall path misses, when a check finds no path to a
# clock gate, an SRAM pin or a register, or when the constraints' clk
# period is not the design's.

set corner  $::env(HLR_CORNER)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory  [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# ---------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cells}.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_${memory}.lib
}
read_db   $::env(HLR_ODB)
read_spef $::env(HLR_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(HLR_SDC) {
  read_sdc $sdc
}

# Period against the design
# The extra files may redefine clk on purpose, so the period is taken
# from the project's constraints alone.
if {[llength [get_clocks -quiet clk]] != 1} {
  puts "stall paths ($corner): the constraints define no clock clk"
  exit 1
}
set period [get_property [get_clocks clk] period]
set design $::env(HLR_DESIGN_PERIOD)
set period_line [format "clk period %.3f ns, design %.3f ns" $period $design]
puts $period_line
if {abs($period - $design) > 0.0005} {
  file delete -force $::env(HLR_REPORT)
  puts [format "stall paths (%s): clk period %.3f ns differs from the design's %.3f ns" $corner $period $design]
  exit 1
}

foreach sdc $::env(HLR_EXTRA_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Paths from the stall registers
# ---------------------------------------------------------------

set starts [get_cells -quiet {u_output_buffer.advance* u_output_buffer.ready_port*}]
if {[llength $starts] < 2} {
  puts "stall paths: the advance and ready port registers were not found"
  exit 1
}

set report [open $::env(HLR_REPORT) w]
puts $report "Stall paths of run $::env(HLR_RUN), corner $corner, from [llength $starts] registers"
puts $report "Parasitics $::env(HLR_SPEF)"
puts $report $period_line
puts $report [format "%-10s %-8s %10s  %s" check kind slack endpoint]

set failed 0
set count  0
set worst  {}
foreach check {max min} {
  set paths [find_timing_paths -from $starts -path_delay $check \
               -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set kind  register
    if {[string match */GATE $pin]} {
      set kind gate
    } elseif {[string match *u_macro/A_* $pin]} {
      set kind sram
    }
    incr count
    if {$slack < 0} {
      incr failed
    }
    if {![dict exists $worst $check/$kind] || $slack < [dict get $worst $check/$kind]} {
      dict set worst $check/$kind $slack
    }
    puts $report [format "%-10s %-8s %10.3f  %s" $check $kind $slack $pin]
  }
}

puts $report ""
puts $report "Worst slack by check and endpoint kind"
dict for {key slack} $worst {
  puts $report [format "  %-16s %8.3f ns" $key $slack]
}
set empty {}
foreach check {max min} {
  foreach kind {gate sram register} {
    if {![dict exists $worst $check/$kind]} {
      lappend empty $check/$kind
    }
  }
}
puts $report "$count path endpoints, $failed with negative slack"
if {[llength $empty]} {
  puts $report "No path found for [join $empty {, }]"
}
close $report

puts "stall paths ($corner): $count endpoints, $failed with negative slack"
dict for {key slack} $worst {
  puts [format "  %-16s %8.3f ns" $key $slack]
}
if {[llength $empty]} {
  puts "stall paths ($corner): no path found for [join $empty {, }]"
}
if {$count == 0 || $failed > 0 || [llength $empty]} {
  exit 1
}
