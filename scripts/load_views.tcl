# ---------------------------------------------------------------
# load_views.tcl  Hand-off views read back as the chip reads them
# ---------------------------------------------------------------

set views  $::env(HANDOFF_DIR)
set view   $::env(HANDOFF_VIEW)
set routed $::env(HANDOFF_ROUTED)
set design ijssel_hlr
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  utl::error FLW 161 $message
}

proc read_view {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  lappend ::read_files [file tail $path]
  return $path
}

if {$view ni {model netlist}} {
  fail "HANDOFF_VIEW $view is neither model nor netlist"
}
set read_files {}

# ---------------------------------------------------------------
# Kit and abstract
# ---------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
  lappend read_files [file tail $lef]
}
read_lef [read_view $views/$design.lef]

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef defines no macro $design"
}
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# pin name -> direction, use, shapes {layer x1 y1 x2 y2}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        fail "pin [$mterm getName] has a shape without a layer"
      }
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
      }]
      lappend shapes [list [$layer getName] {*}$corners]
    }
  }
  dict set lef_pins [$mterm getName] \
    [list [string tolower [$mterm getIoType]] [$mterm getSigType] $shapes]
}
set signal_pins [dict keys [dict filter $lef_pins script {name pin} {
  expr {[lindex $pin 1] in {SIGNAL CLOCK}}
}]]
puts "load: $design.lef, [format %.2f $width] x [format %.2f $height] um,\
  [llength $signal_pins] signal pins, [dict size $lef_pins] pins in all"

# Ports of the other views against the abstract's pins
proc compare_ports {what ports names} {
  set missing {}
  foreach name $names {
    if {![dict exists $ports $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $ports] {
    if {$name ni $names} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$what against $::design.lef: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  dict for {name direction} $ports {
    set expected [lindex [dict get $::lef_pins $name] 0]
    if {$expected ne "inout" && $direction ne $expected} {
      fail "$what: $name is $direction, $expected in $::design.lef"
    }
  }
  puts "load: $what has the abstract's [llength $names] pins, with their directions"
}

# ---------------------------------------------------------------
# Abstract against the pin table
# ---------------------------------------------------------------

if {$view eq "model"} {

  # Stretches on the south and north edges are in um from the die's
  # mid-width, the centre of the pass-through channel, 100 um wide.
  #      ports                        edge   layers          stretch
  set pin_groups {
    {pix_in_*}                    west   {Metal3}        {}
    {pix_out_*}                   east   {Metal3}        {}
    {s_axi_* axi_clk axi_rst_n}   north  {Metal2 Metal4} {-Inf -50}
    {fs_out_*}                    north  {Metal2 Metal4} {-50 50}
    {fs_in_*}                     south  {Metal2 Metal4} {-50 50}
    {clk rst_n}                   south  {Metal2 Metal4} {-65 -50}
    {scan_*}                      south  {Metal2 Metal4} {-Inf -65}
  }
  set middle [expr {$width / 2.0}]
  set epsilon 1e-6

  set group_pins {}
  foreach name $signal_pins {
    set group {}
    foreach {patterns edge layers stretch} $pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group [list $patterns $edge $layers $stretch]
          break
        }
      }
      if {[llength $group]} {
        break
      }
    }
    if {![llength $group]} {
      fail "pin $name belongs to no group of the pin table"
    }
    lassign $group patterns edge layers stretch
    set shapes [lindex [dict get $lef_pins $name] 2]
    if {![llength $shapes]} {
      fail "pin $name has no shape"
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni $layers} {
        fail "pin $name is on $layer, not on $layers"
      }
      set on_edge [dict get [dict create \
        west  [expr {abs($x1) < $epsilon}] \
        east  [expr {abs($x2 - $width) < $epsilon}] \
        south [expr {abs($y1) < $epsilon}] \
        north [expr {abs($y2 - $height) < $epsilon}]] $edge]
      if {!$on_edge} {
        fail "pin $name at ($x1 $y1 $x2 $y2) is not on the $edge edge"
      }
      if {[llength $stretch]} {
        set offset [expr {($x1 + $x2) / 2.0 - $middle}]
        lassign $stretch low high
        if {$offset < $low || $offset > $high} {
          fail "pin $name lies [format %.2f $offset] um from mid-width, outside $low to $high"
        }
      }
    }
    dict lappend group_pins $patterns $name
  }
  foreach {patterns edge layers stretch} $pin_groups {
    if {![dict exists $group_pins $patterns]} {
      fail "no pin of $patterns in $design.lef"
    }
    set count [llength [dict get $group_pins $patterns]]
    puts [format "load: %-28s %4d pins on the %-5s edge, %s" $patterns $count $edge $layers]
  }

  # Supply pins are the TopMetal1 straps.
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $supply]} {
      fail "$design.lef has no $supply pin"
    }
    lassign [dict get $lef_pins $supply] direction pin_use shapes
    if {$pin_use ne $use} {
      fail "$supply is USE $pin_use, not $use"
    }
    set lefts {}
    set widths {}
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ne "TopMetal1"} {
        fail "$supply has a shape on $layer"
      }
      lappend lefts $x1
      lappend widths [format %.2f [expr {$x2 - $x1}]]
    }
    if {![llength $lefts]} {
      fail "$supply has no shape"
    }
    # A strap may come in more than one rectangle.
    set lefts [lsort -real -unique $lefts]
    set pitches {}
    foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
      dict incr pitches [format %.2f [expr {$right - $left}]]
    }
    puts "load: $supply [llength $lefts] straps in [llength $shapes] rectangles on TopMetal1,\
      width [lsort -unique $widths] um, pitch [dict keys $pitches] um ([dict values $pitches] times),\
      first at x [format %.2f [lindex $lefts 0]] um"
  }
  foreach name [dict keys $lef_pins] {
    if {$name ni $signal_pins && $name ni {VDD VSS}} {
      fail "$design.lef has a supply pin $name"
    }
  }

  # Obstructions cover Metal1 to Metal5 and nothing above.
  set obstructed {}
  foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
  set obstructed [lsort [dict keys $obstructed]]
  if {$obstructed ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "$design.lef obstructs $obstructed, not Metal1 to Metal5"
  }
  dict for {name pin} $lef_pins {
    foreach shape [lindex $pin 2] {
      if {[lindex $shape 0] in {TopVia2 TopMetal2}} {
        fail "pin $name has a shape on [lindex $shape 0]"
      }
    }
  }
  puts "load: obstructions on $obstructed, nothing on TopVia2 or TopMetal2"

  # ---------------------------------------------------------------
  # Timing models, each on its own corner
  # ---------------------------------------------------------------

  set model_corners {slow typ fast}
  define_corners {*}$model_corners
  foreach corner $model_corners {
    set library ${design}_$corner
    read_liberty -corner $corner [read_view $views/$library.lib]
    if {![llength [get_lib_cells -quiet $library/$design]]} {
      fail "$library.lib has no cell $design"
    }
    set lib_pins {}
    foreach pin [get_lib_pins $library/$design/*] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    # buses are listed beside their bits
    set lib_pins [dict filter $lib_pins script {name direction} {
      expr {![llength [dict filter $lib_pins key "$name\\\[*"]]}
    }]
    compare_ports "$library.lib" $lib_pins [dict keys $lef_pins]
    puts [format "load: %s clock pin capacitance clk %.4f pF, axi_clk %.4f pF" $library \
      [get_property [get_lib_pins $library/$design/clk] capacitance] \
      [get_property [get_lib_pins $library/$design/axi_clk] capacitance]]
  }

  # Wrapper with the block as a cell, one port per bus or bit
  set buses {}
  foreach name $signal_pins {
    set direction [lindex [dict get $lef_pins $name] 0]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_direction $base $direction
    } else {
      dict set buses $name {}
      dict set bus_direction $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set range ""
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
        fail "bus $base has bits $bits"
      }
      set range "\[[lindex $bits end]:0\] "
    }
    lappend declarations "  [dict get $bus_direction $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper $views/logs/load_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_wrapper
  set block_cell [get_cells u_block]
  if {[get_property $block_cell ref_name] ne $design || [get_property $block_cell is_hierarchical]} {
    fail "u_block is not bound to the $design model"
  }

  # Clocks of the delivered functional constraints. Ports on axi_clk
  # are taken by name, every other port is on clk.
  set channel [open [read_view $views/${design}_func.sdc]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock -name (\w+) -period (\S+) \[get_ports \{(\w+)\}\]} $line -> clock period port]} {
      create_clock -name $clock -period $period [get_ports $port]
    }
  }
  close $channel
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {axi_clk clk}} {
    fail "${design}_func.sdc creates clocks $clocks, not clk and axi_clk"
  }
  set_propagated_clock [all_clocks]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    set clock clk
    foreach pattern {s_axi_* axi_rst_n scan_in\[7\] scan_out\[7\]} {
      if {[string match $pattern $name]} {
        set clock axi_clk
      }
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }

  # Every corner must give setup and hold checks at the block's inputs
  # and clock-to-output paths from them.
  foreach corner $model_corners {
    foreach check {max min} {
      set into_block 0
      set out_of_block 0
      foreach path [find_timing_paths -path_delay $check -scenes $corner \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        if {[string match u_block/* $endpoint]} {
          incr into_block
        } elseif {[string match u_block/* $startpoint]} {
          incr out_of_block
        }
      }
      puts "load: $corner $check paths through the model: $into_block ending at its inputs,\
        $out_of_block starting at its clock pins"
      if {!$into_block || !$out_of_block} {
        fail "the $corner model gives no $check paths into or out of the block"
      }
    }
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
  }
  puts "load: read [join $read_files {, }]"
  puts "load: not read $design.v, the SPEF and the SDC (netlist sessions), $design.gds (manifest step)"
}

# ---------------------------------------------------------------
# Netlist with parasitics and constraints
# ---------------------------------------------------------------

if {$view eq "netlist"} {
  set mode $::env(HANDOFF_MODE)

  #        kit corner stdcell          SRAM             RC corner
  set mode_corners {
    func   {slow_1p08V_125C  slow_1p08V_125C  max}
    shift  {fast_1p32V_m40C  fast_1p32V_m55C  min}
  }
  if {![dict exists $mode_corners $mode]} {
    fail "HANDOFF_MODE $mode is none of [dict keys $mode_corners]"
  }
  lassign [dict get $mode_corners $mode] cell_corner sram_corner rc

  read_liberty [read_view $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach size {512x32 256x48 256x32} {
    read_liberty [read_view $kit_libs/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib]
  }
  read_verilog [read_view $views/$design.v]
  link_design $design
  set block [ord::get_db_block]

  set netlist_ports {}
  foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  compare_ports "$design.v" $netlist_ports $signal_pins

  # contents
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set macros [dict filter $masters key RM_IHPSG13_*]
  set physical [dict filter $masters script {name count} {
    expr {[[[ord::get_db] findMaster $name] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}}
  }]
  puts "load: $design.v has [llength [$block getInsts]] instances, SRAMs $macros"
  if {[dict size $physical]} {
    fail "$design.v holds physical-only cells: $physical"
  }
  if {![dict size $macros]} {
    fail "$design.v holds no SRAM"
  }

  if {$routed} {
    read_spef [read_view $views/${design}_$rc.spef]
    report_parasitic_annotation
  }

  read_sdc [read_view $views/${design}_$mode.sdc]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {axi_clk clk}} {
    fail "${design}_$mode.sdc creates clocks $clocks, not clk and axi_clk"
  }
  report_clock_properties
  report_checks -path_delay min_max -group_path_count 1 -format end
  puts "load: read [join $read_files {, }]"
  puts "load: not read the models, the other SPEF files and the other mode (other sessions),\
    $design.gds (manifest step)"
}
