# ---------------------------------------------------------------
# clock_balance.tcl  SRAM clocks, register skew and axi_clk padding
# ---------------------------------------------------------------

# Arrivals are the latest rise at the slow corner, with wires estimated
# from the placement. Each edit below is measured again before the next.

set ::balance_block   [ord::get_db_block]
set ::balance_master  [dict create]
foreach name {sg13g2_buf_16 sg13g2_buf_2 sg13g2_dlygate4sd1_1} {
  dict set ::balance_master $name [[ord::get_db] findMaster $name]
}
set ::balance_count 0

# ---------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------

proc ::balance_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_balance: no timing pin for [[$iterm getInst] getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc ::balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::balance_is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# Register clock pins of one clock, grouped by the cell that drives them
proc ::balance_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[::balance_is_gate $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set driver [::balance_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $iterm
  }
  return $leaves
}

proc ::balance_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [::balance_arrival $iterm]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc ::balance_summary {clock} {
  set values {}
  dict for {leaf iterms} [::balance_leaves $clock] {
    foreach iterm $iterms {
      set arrival [::balance_arrival $iterm]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

proc ::balance_update {} {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------

# A buffer of the given cell ahead of one input pin, at that pin's cell
proc ::balance_insert {iterm master prefix} {
  incr ::balance_count
  set net [$iterm getNet]
  set name "${prefix}_$::balance_count"
  set buffer [odb::dbInst_create $::balance_block [dict get $::balance_master $master] $name]
  set output [odb::dbNet_create $::balance_block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm X] connect $output
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc ::balance_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# An SRAM counts from its clock pin, any other cell from its centre
proc ::balance_point {inst} {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm A_CLK] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc ::balance_distance {first second} {
  lassign [::balance_point $first] x1 y1
  lassign [::balance_point $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The clock port behind a tree buffer, or "" behind a clock gate
proc ::balance_root {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[::balance_is_gate $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    set driver [::balance_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# Ungated tree nets of one clock that can take one more load
proc ::balance_tree_nets {clock} {
  set nets {}
  foreach inst [$::balance_block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [::balance_root $inst] ne $clock} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [::balance_loads $net] < 8} {
      lappend nets [list $inst [::balance_arrival $output]]
    }
  }
  return $nets
}

proc ::balance_drives_registers {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![::balance_is_gate $inst] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The tree buffer nearest in time whose output, wired to the given
# cell, would arrive at the target. Wires are estimated at 0.4 ps/um.
proc ::balance_choose {cell target offset tried reach} {
  set best ""
  set best_error 1e9
  foreach candidate [::balance_tree_nets clk] {
    lassign $candidate inst arrival
    if {$arrival eq "" || [lsearch $tried [$inst getName]] >= 0 || $inst eq $cell || [::balance_drives_registers $inst]} {
      continue
    }
    set distance [::balance_distance $inst $cell]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs($arrival + $offset + 0.0004 * $distance - $target)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  return $best
}

# ---------------------------------------------------------------
# Fanout of the tree
# ---------------------------------------------------------------

# The tree builder can leave a branch point with more than the kit's eight
# loads (the axi_clk root drove 16 after the tree of run route-4). Such a
# net gets one sg13g2_buf_16 for each group of up to eight loads, grouped
# by position, at the centre of its group.
proc ::balance_fanout {} {
  set split 0
  foreach inst [$::balance_block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [::balance_point [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -real -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      incr ::balance_count
      set name "clock_split_$::balance_count"
      set buffer [odb::dbInst_create $::balance_block [dict get $::balance_master sg13g2_buf_16] $name]
      set output [odb::dbNet_create $::balance_block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      $buffer setLocation [expr {int($sum_x / [llength $group] * $dbu)}] [expr {int($sum_y / [llength $group] * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
    puts "clock_balance: [$net getName] split from [llength $loads] loads"
    incr split
  }
  return $split
}

# ---------------------------------------------------------------
# Registers within the window
# ---------------------------------------------------------------

# A leaf that is early gets a buffer ahead of it. Late leaves are only
# counted, because each tree level is a single buffer of 0.12 ns and the
# long wires to the late clusters cost more than a level would give back.
proc ::balance_registers {low high rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set early 0
    set late 0
    dict for {name iterms} [::balance_leaves clk] {
      set mean [::balance_mean $iterms]
      if {$mean eq ""} {
        continue
      }
      set leaf [$::balance_block findInst $name]
      if {$mean < $low} {
        set master [expr {$low - $mean > 0.12 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        if {[::balance_is_gate $leaf]} {
          ::balance_insert [$leaf findITerm CLK] $master clock_skew
        } else {
          ::balance_insert [$leaf findITerm A] $master clock_skew
        }
        incr early
      } elseif {$mean > $high} {
        incr late
      }
    }
    ::balance_update
    set summary [::balance_summary clk]
    puts [format "clock_balance: round %d, %d early leaves delayed, %d late, registers %d from %.3f to %.3f ns, mean %.3f" \
            $round $early $late [lindex $summary 0] [lindex $summary 1] [lindex $summary 3] [lindex $summary 2]]
    if {$early == 0} {
      break
    }
  }
}

# ---------------------------------------------------------------
# SRAM clock pins ahead of the registers
# ---------------------------------------------------------------

# Each SRAM gets its own buffer beside its clock pin, fed from the tree
# net whose arrival brings the pin closest to the target.
proc ::balance_srams {pins target} {
  foreach entry $pins {
    lassign $entry name root
    set sram [$::balance_block findInst $name]
    set pin [$sram findITerm A_CLK]
    set offset 0.15
    set tried {}
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      set best [::balance_choose $sram $target $offset $tried 500]
      if {$best eq "" && $attempt == 1} {
        set best [::balance_choose $sram $target $offset $tried 1000]
      }
      if {$best eq "" && $attempt == 1} {
        error "clock_balance: no tree net near $name"
      }
      if {$best eq ""} {
        break
      }
      lappend tried [$best getName]
      set feed [[$best findITerm X] getNet]
      if {$attempt == 1} {
        set buffer [::balance_insert_sram $pin $feed]
      } else {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $feed
      }
      ::balance_update
      set arrival [::balance_arrival $pin]
      set source [::balance_arrival [$best findITerm X]]
      puts [format "clock_balance: %s from %s, %.3f ns against %.3f" $name [$best getName] $arrival $target]
      if {abs($arrival - $target) <= 0.08} {
        break
      }
      if {$attempt == 4} {
        puts [format "clock_balance: %s left %.3f ns from its target" $name [expr {$arrival - $target}]]
      }
      set offset [expr {$arrival - $source - 0.0004 * [::balance_distance $best $sram]}]
    }
  }
}

proc ::balance_insert_sram {pin feed} {
  incr ::balance_count
  set name "clock_sram_$::balance_count"
  set buffer [odb::dbInst_create $::balance_block [dict get $::balance_master sg13g2_buf_16] $name]
  set output [odb::dbNet_create $::balance_block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  $pin connect $output
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ---------------------------------------------------------------
# axi_clk root padding
# ---------------------------------------------------------------

# Tree buffers (sg13g2_buf_16) go between the axi_clk port and the root of
# its tree until its registers reach the target. Being the core tree's own
# cell, the padding scales with it across corners, and its strong drive
# makes its delay depend little on the short wires between the buffers.
# Each is legalized before the next arrival is measured.
proc ::balance_axi {target} {
  set root [$::balance_block findInst clkbuf_0_axi_clk]
  if {$root eq "NULL"} {
    error "clock_balance: no axi_clk root buffer"
  }
  set input [$root findITerm A]
  for {set step 1} {$step <= 40} {incr step} {
    set summary [::balance_summary axi_clk]
    set gap [expr {$target - [lindex $summary 2]}]
    puts [format "clock_balance: axi_clk registers mean %.3f ns, %.3f short of clk" [lindex $summary 2] $gap]
    if {$gap < 0.05} {
      return
    }
    ::balance_insert $input sg13g2_buf_16 clock_axi_pad
    detailed_placement
    ::balance_update
  }
  error "clock_balance: axi_clk padding did not converge"
}
