# ---------------------------------------------------------------
# eco.tcl  Functional ECO on the routed release database
# ---------------------------------------------------------------

# Run through ORFS (make run) for its corner libraries. The changed
# registers keep their cells and places, and only their D logic is
# replaced by a copy of the patched netlist's cone. Every other cell is
# locked, and only the nets whose pins change are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HLR_ROOT)/flow/corners.tcl

set results $::env(RESULTS_DIR)
set report_folder $::env(REPORTS_DIR)
file mkdir $results/eco $report_folder

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set summary {}
set record {}

# ---------------------------------------------------------------
# Timing of the release
# ---------------------------------------------------------------

# From the release's own extraction. Extracting here would reorder every
# wire of the database, which the comparison with the release counts as
# routed again.
set release [file dirname $::env(ECO_START)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $release/6_final_$corner.spef
}
lappend summary {*}[::corner_summary "release"]

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------

source $::env(ECO_EDITS)
set touched [dict create]

remove_fillers

# Registers by their RTL names, whatever suffix synthesis gave them
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict lappend registers [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

# Clocks of the registers and macros that a net reaches through logic
proc ::eco_clock_of {inst} {
  set clocks {}
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq "" || ![$iterm isInputSignal]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

proc ::eco_reached_clocks {start} {
  set seen [dict create [$start getName] 1]
  set work [list $start]
  set clocks {}
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[llength [$net getBTerms]]} {
      lappend clocks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        lappend clocks {*}[::eco_clock_of $inst]
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend work $next
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

proc ::eco_source_clocks {start} {
  set seen [dict create [$start getName] 1]
  set work [list $start]
  set clocks {}
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      lappend clocks {*}[::eco_clock_of $inst]
      continue
    }
    foreach input [$inst getITerms] {
      set next [$input getNet]
      if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend work $next
      }
    }
  }
  return [lsort -unique $clocks]
}

# A net between registers of one clock and those of another
proc ::eco_crosses {net} {
  set own [::eco_source_clocks $net]
  foreach clock [::eco_reached_clocks $net] {
    if {$clock ni $own} {
      return 1
    }
  }
  return 0
}

proc ::eco_register {registers name} {
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: register $name has no single match in the database"
  }
  return [lindex [dict get $registers $name] 0]
}

# Boundary nets: the same registers' outputs, or released nets of equal
# function. A net that crosses between clk and axi_clk gets no new pin.
set nets [dict create]
foreach entry $::eco_boundary {
  lassign $entry bit kind names pin
  set candidates {}
  if {$kind eq "cell"} {
    set inst [::eco_register $registers $names]
    lappend candidates [[$inst findITerm $pin] getNet]
  } elseif {$kind eq "net"} {
    foreach name $names {
      lappend candidates [$block findNet $name]
    }
  } else {
    error "eco: the cone reaches $kind $names, which the ECO does not join"
  }
  set chosen ""
  foreach net $candidates {
    if {$net eq "NULL"} {
      continue
    }
    if {[::eco_crosses $net]} {
      lappend record "boundary [$net getName] crosses clocks and is not loaded"
      continue
    }
    set chosen $net
    break
  }
  if {$chosen eq ""} {
    error "eco: no usable net for $kind $names $pin"
  }
  dict set nets $bit $chosen
  dict set touched [$chosen getName] $chosen
  lappend record "boundary [$chosen getName] for $kind $names $pin"
}

# New cells and the nets between them
set added {}
set number 0
foreach entry $::eco_cells {
  lassign $entry source master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [format "eco1_%02d" $number]]
  incr number
  lappend added $inst
  lappend record "added [$inst getName] $master_name (netlist $source)"
  foreach {pin bit} $pins {
    if {![dict exists $nets $bit]} {
      set net [odb::dbNet_create $block "eco1_net_$bit"]
      dict set nets $bit $net
      dict set touched [$net getName] $net
    }
    [$inst findITerm $pin] connect [dict get $nets $bit]
  }
}

# The changed registers take the new D logic
set dead {}
foreach entry $::eco_targets {
  lassign $entry name bit
  set data [[::eco_register $registers $name] findITerm D]
  set old [$data getNet]
  $data disconnect
  $data connect [dict get $nets $bit]
  lappend dead [$old getName]
  lappend record "register [[$data getInst] getName] D from [$old getName] to [[dict get $nets $bit] getName]"
}

# Gates that now drive nothing, back from the old D nets
proc ::eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[::eco_loads $net] > 0} {
    dict set touched [$net getName] $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      error "eco: [$inst getName] ([$master getName]) would be removed"
    }
    foreach input [$inst getITerms] {
      set source [$input getNet]
      if {[$input isInputSignal] && $source ne "NULL"} {
        $input disconnect
        lappend dead [$source getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  lappend record "net [$net getName] removed"
  odb::dbNet_destroy $net
}
foreach line $removed {
  lappend record "removed $line"
}
dict for {name net} $touched {
  if {[::eco_crosses $net]} {
    lappend record "crossing net $name lost a load and is routed again"
  }
}

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Each new cell starts at the mean of the placed pins it shares nets
# with, and the legaliser moves only the new cells.
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ($round == 0 && [$neighbour getPlacementStatus] eq "NONE")} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend record [format "placed %s at %.2f %.2f" [$inst getName] \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------

set rerouted {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
write_def $results/eco/patched.def
write_db $results/eco/patched.odb

set channel [open $report_folder/eco.rpt w]
puts $channel "start $::env(ECO_START)"
puts $channel "edits $::env(ECO_EDITS)"
puts $channel [format "cells added %d, removed %d, nets with changed pins %d" \
                 [llength $added] [llength $removed] [llength $rerouted]]
puts $channel [join $summary \n]
puts $channel [join $record \n]
foreach name [lsort $rerouted] {
  puts $channel "touched $name"
}
close $channel
puts [join $summary \n]
