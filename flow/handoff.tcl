# ---------------------------------------------------------------
# handoff.tcl  Abstract, netlist and timing models for integration
# ---------------------------------------------------------------

set root    $::env(HLR_ROOT)
set results $::env(HANDOFF_RESULTS)
set source  $::env(HANDOFF_SOURCE)
set out     $::env(HANDOFF_DIR)
set step    $::env(HANDOFF_STEP)
set design  ijssel_hlr

proc fail {message} {
  utl::error FLW 151 $message
}

if {![regexp {^([1-6])_} $source -> stage]} {
  fail "HANDOFF_SOURCE $source names no flow stage"
}

# ---------------------------------------------------------------
# Corners and libraries
# ---------------------------------------------------------------

set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams    {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

#                    stdcell          SRAM             parasitics
set corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C  _slow}
  typ   {typ_1p20V_25C    typ_1p20V_25C    {}}
  fast  {fast_1p32V_m40C  fast_1p32V_m55C  _fast}
}

proc corner_libs {corner} {
  lassign [dict get $::corners $corner] cell_corner sram_corner
  set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach sram $::srams {
    lappend libs $::kit_libs/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  return $libs
}

# Routed results carry one SPEF per RC corner beside the nominal one.
proc corner_spef {corner} {
  set spef $::results/$::source[lindex [dict get $::corners $corner] 2].spef
  if {![file exists $spef]} {
    fail "$spef is missing"
  }
  return $spef
}

# Fill, decap and tap masters, found by LEF class
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

if {$step ni {abstract constraints model manifest}} {
  fail "HANDOFF_STEP $step is none of abstract, constraints, model, manifest"
}

set database $results/$source.odb
if {![file exists $database]} {
  fail "$database is missing"
}

# ---------------------------------------------------------------
# Abstract LEF and netlist
# ---------------------------------------------------------------

if {$step eq "abstract"} {
  read_db $database
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated abstract also covers TopMetal1, where the block has only
  # its supply straps, which are pins. Obstructions above Metal5 are
  # dropped, so that the straps stay open to the chip's TopVia2.
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set dropped {}
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {[[$tech findLayer $layer] getRoutingLevel] <= $top_level}]
      if {!$keep} {
        lappend dropped $layer
      }
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "handoff: abstract obstructions dropped on [expr {[llength $dropped] ? $dropped : {no layer}}]"

  set physical_only [physical_only_masters]
  write_verilog -remove_cells $physical_only $out/$design.v

  puts "handoff: netlist leaves out [llength $physical_only] masters: $physical_only"
}

# ---------------------------------------------------------------
# Constraints with the port budgets resolved
# ---------------------------------------------------------------

# The mode files place the port budgets at the built tree's mean arrival
# through the sign-off helper. They are written out here as plain SDC,
# with the reference pins that the helper chose, at the slow corner.
if {$step eq "constraints"} {
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $database
  if {$stage >= 6} {
    read_spef [corner_spef slow]
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  set ::clock_tree_built [expr {$stage >= 4}]
  set mode $::env(HANDOFF_MODE)
  read_sdc $root/constraints/ijssel_hlr_$mode.sdc
  read_sdc $root/constraints/ijssel_hlr_scan.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set sdc $out/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # The written file must stand alone: no command that reads another file,
  # and no path outside the delivery.
  set channel [open $sdc]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(source|read_sdc|read_liberty|exec|open|load|package)\M} $line -> command]} {
      fail "$sdc line $number: $command"
    }
    foreach {match path} [regexp -all -inline {(?:^|[\s\{\["])((?:/|~|\.\.?/)[^\s\}\]"]*)} $line] {
      if {[string first $out/ $path] != 0} {
        fail "$sdc line $number names $path"
      }
    }
  }
  close $channel
  puts "handoff: $mode constraints stand alone, $number lines"
}

# ---------------------------------------------------------------
# Timing model of one corner
# ---------------------------------------------------------------

if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  if {![dict exists $corners $corner]} {
    fail "HANDOFF_CORNER $corner is none of [dict keys $corners]"
  }

  # Only this corner's libraries are loaded, because with several corners
  # the model of one takes its clock-to-output delays from the slowest.
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $database
  set block [ord::get_db_block]

  # Every master with logic must have a timing view at this corner.
  set physical_only [physical_only_masters]
  set unmodelled {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical_only && ![llength [get_lib_cells -quiet */$master]]} {
      dict set unmodelled $master 1
    }
  }
  if {[dict size $unmodelled]} {
    fail "no $corner Liberty for [dict keys $unmodelled]"
  }

  # parasitics
  if {$stage >= 6} {
    set spef [corner_spef $corner]
    read_spef $spef
    puts "handoff: $corner parasitics from [file tail $spef]"
    report_parasitic_annotation
  } elseif {$stage >= 3} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  } else {
    fail "$source is not placed, so it has no parasitics to model"
  }

  # The constraints place the port budgets at the built tree's mean arrival.
  set ::clock_tree_built [expr {$stage >= 4}]

  # Driving cells are left out while the constraints are read, because
  # write_timing_model would add the buffer on clk and axi_clk into every
  # clock-to-output and check arc. set_input_transition does not replace
  # a driving cell once set, so the command itself is held back.
  set ::skipped_drivers 0
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {
    incr ::skipped_drivers
  }
  read_sdc $root/constraints/ijssel_hlr_func.sdc
  read_sdc $root/constraints/ijssel_hlr_scan.sdc
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  puts "handoff: $::skipped_drivers set_driving_cell commands left out"

  # Every input, the clocks included, switches in 0.1 ns instead.
  set input_transition 0.1
  set_input_transition $input_transition [all_inputs]
  puts "handoff: input transition $input_transition ns on every input"

  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]

  report_clock_properties
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end

  set library $out/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $library

  # model contents
  set arcs {}
  set channel [open $library]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?} $line -> type]} {
      dict incr arcs $type
    }
  }
  close $channel
  puts "handoff: $corner model arcs $arcs"
  if {![dict exists $arcs rising_edge] || ![dict exists $arcs setup_rising] || ![dict exists $arcs hold_rising]} {
    fail "$library lacks clock-to-output, setup or hold arcs"
  }
}

# ---------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------

if {$step eq "manifest"} {
  set models "write_timing_model, func and scan SDC, 0.1 ns input transition in place of the driving cells, $source"
  set views [list \
    $design.gds          "copy of $source.gds" \
    $design.lef          "write_abstract_lef -bloat_occupied_layers, $source.odb, no obstruction above Metal5" \
    $design.v            "write_verilog without fill, decap and tap cells, $source.odb" \
    ${design}_slow.lib   "$models, slow corner alone, maximum RC" \
    ${design}_typ.lib    "$models, typical corner alone, nominal RC" \
    ${design}_fast.lib   "$models, fast corner alone, minimum RC" \
    ${design}_max.spef   "copy of ${source}_slow.spef, capacitance 1.12 x nominal" \
    ${design}_typ.spef   "copy of $source.spef, nominal" \
    ${design}_min.spef   "copy of ${source}_fast.spef, capacitance 0.88 x nominal" \
    ${design}_func.sdc   "write_sdc of ijssel_hlr_func.sdc and ijssel_hlr_scan.sdc, slow corner" \
    ${design}_shift.sdc  "write_sdc of ijssel_hlr_shift.sdc and ijssel_hlr_scan.sdc, slow corner"]

  set lines {}
  foreach {name producer} $views {
    set path $out/$name
    if {[file exists $path]} {
      set checksum [lindex [exec sha256sum $path] 0]
      lappend lines [format "%-20s %10d  %s  %s" $name [file size $path] $checksum $producer]
    } elseif {$stage < 6 && [file extension $name] in {.gds .spef}} {
      lappend lines [format "%-20s %10s  %-64s  %s" $name - - "not written, $source has none"]
    } else {
      fail "$path is missing"
    }
  }

  # The SRAM layouts must be in the GDS, not only their abstracts.
  set macros {}
  if {[file exists $out/$design.gds]} {
    if {[catch {exec $::env(HANDOFF_PYTHON) $root/scripts/gds_macros.py \
                  $out/$design.gds $out/$design.v $out/$design.lef 2>@1} report]} {
      puts $report
      fail "the GDS check failed"
    }
    puts $report
    set macros [split $report \n]
  }

  set channel [open $out/MANIFEST.txt w]
  puts $channel "Hand-off views of $design from the flow results of stage $source"
  puts $channel ""
  puts $channel [format "%-20s %10s  %-64s  %s" file bytes sha256 "made by"]
  puts $channel [join $lines \n]
  if {[llength $macros]} {
    puts $channel ""
    puts $channel "GDS contents, counted by scripts/gds_macros.py"
    puts $channel ""
    puts $channel [join $macros \n]
  }
  close $channel
}
