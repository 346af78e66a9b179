# ---------------------------------------------------------------
# eco_route.tcl  Routing of the touched nets with all others held
# ---------------------------------------------------------------

# The detailed router misreads some wires that it wrote itself (DRT-1010,
# a turn into a point with an explicit extension read as one diagonal
# segment), so it cannot read the routed database again. Every net but
# the touched ones becomes a special net with its wires as fixed shapes,
# and the router lays only the touched nets. Held neighbours that leave a
# touched pin no access are named by a first pass (ECO_RELEASED) and are
# routed again as well. The design is read from the DEF, since from the
# database the router stops in updateDbAccessPoints (signal 11).
source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
set report_folder $::env(REPORTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/eco/patched.def
set block [ord::get_db_block]

set routed [dict create]
set channel [open $report_folder/eco.rpt r]
foreach line [split [read $channel] \n] {
  if {[regexp {^touched (.*)$} $line -> name]} {
    dict set routed $name 1
  }
}
close $channel

set released {}
if {[info exists ::env(ECO_RELEASED)]} {
  set channel [open $::env(ECO_RELEASED) r]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set routed [$net getName] 1
    lappend released [$net getName]
  }
  close $channel
}

# ---------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------

set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set point [$piece cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

source $::env(HLR_ROOT)/flow/fastroute.tcl
global_route
set route_args [list -output_drc $report_folder/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route {*}$route_args
write_def $results/eco/routed.def

set channel [open $report_folder/eco.rpt a]
puts $channel "nets held as fixed shapes $held"
puts $channel "held nets released beside the touched pins [llength $released]: $released"
foreach name [lsort [dict keys $routed]] {
  puts $channel "rerouted $name"
}
close $channel
