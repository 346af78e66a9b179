# ---------------------------------------------------------------
# eco_finish.tcl  Routed nets, fill and timing of the ECO layout
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HLR_ROOT)/flow/corners.tcl

set results $::env(RESULTS_DIR)

read_db $results/eco/patched.odb
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Wires of the nets routed again, from the routing session's DEF. Every
# other wire stays as the release database has it.
source $results/eco/wires.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set encoder [odb::dbWireEncoder]
foreach entry $::eco_wires {
  lassign $entry name statements
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: routed net $name is not in the patched database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set rule [$net getNonDefaultRule]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    lassign $statement layer_name taper items
    set layer [$tech findLayer $layer_name]
    if {$rule ne "NULL" && !$taper} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        $encoder addTechVia [$tech findVia [lindex $item 1]]
      } elseif {[lindex $item 0] eq "rect"} {
        $encoder addRect {*}[lrange $item 1 end]
      } else {
        $encoder addPoint {*}[lrange $item 1 end]
      }
    }
  }
  $encoder end
}

filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Antennas on the nets routed again
set antennas 0
set channel [open $::env(REPORTS_DIR)/eco.rpt r]
foreach line [split [read $channel] \n] {
  if {[regexp {^rerouted (.*)$} $line -> name]} {
    incr antennas [check_antennas -net $name]
  }
}
close $channel

# Written ahead of the extraction, which reorders every wire
write_db $results/5_route.odb
file copy -force $::env(ECO_SDC) $results/5_route.sdc

::extract_corners $results/eco/routed.spef
set summary [::corner_summary "ECO routed"]

set channel [open $::env(REPORTS_DIR)/eco.rpt a]
puts $channel "antenna violations on the nets routed again $antennas"
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {$antennas} {
  error "eco: $antennas antenna violations on the nets routed again"
}
