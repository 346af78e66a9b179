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

# The wire path iterator below returns segments and vias only, not the
# rectangles that the router adds to a wire (RECT, mostly minimum-area
# patches on a via's landing). They are read from the DEF's NETS section
# and held with their nets, so that the router keeps its spacing to them.
set patches [dict create]
set patch_count 0
set rect_count 0
set channel [open $results/eco/patched.def r]
set in_nets 0
set name ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    set name $net_name
  }
  if {[string first RECT $line] < 0} {
    continue
  }
  incr rect_count
  if {[regexp {(?:NEW|\+ ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
         $line -> layer x y dx1 dy1 dx2 dy2]} {
    dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                  [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr patch_count
  }
}
close $channel
if {$patch_count != $rect_count} {
  error "eco: [expr {$rect_count - $patch_count}] of $rect_count RECT lines in the DEF did not parse"
}

set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set tech [ord::get_db_tech]
set held 0
set held_patches 0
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
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr held_patches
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
puts $channel "nets held as fixed shapes $held, with $held_patches of the DEF's $patch_count wire rectangles"
puts $channel "held nets released beside the touched pins [llength $released]: $released"
foreach name [lsort [dict keys $routed]] {
  puts $channel "rerouted $name"
}
close $channel
