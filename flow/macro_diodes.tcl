# ---------------------------------------------------------------
# macro_diodes.tcl  Antenna diodes at the SRAMs' edges
# ---------------------------------------------------------------

# check_antennas reads an SRAM's pins from its LEF abstract and sees
# neither the SRAM's own wire behind a pin nor where its output drivers
# join the pin's metal, so a net across an SRAM's edge can break the
# kit's antenna rule in the GDS while check_antennas passes. An SRAM's own
# wire takes up to 41% of the limit. Each SRAM input pin therefore gets an
# sg13g2_antennanp beside it, just outside the SRAM's keep-out, and so
# does each gate input that an SRAM output drives.
#
# ::macro_diodes gives each such pin a diode of its own on its net,
# within macro_diode_reach of the spot, and adds one where there is none,
# so that it can run again after repairs that split nets. It returns the number of diodes that it added, and
# leaves them placed but not legalized: the caller runs
# detailed_placement.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach  25.0

# A point just outside the SRAM's edge nearest to the pin and outside
# every placement blockage at that spot, in database units
proc ::macro_diode_spot {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edges [list \
               [list [expr {$x - [$box xMin]}] -1 0] \
               [list [expr {[$box xMax] - $x}] 1 0] \
               [list [expr {$y - [$box yMin]}] 0 -1] \
               [list [expr {[$box yMax] - $y}] 0 1]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
  set step [expr {round(1.0 * $dbu)}]
  # from the edge outwards, past every blockage that holds the point
  if {$dx < 0} { set x [expr {[$box xMin] - $step}] }
  if {$dx > 0} { set x [expr {[$box xMax] + $step}] }
  if {$dy < 0} { set y [expr {[$box yMin] - $step}] }
  if {$dy > 0} { set y [expr {[$box yMax] + $step}] }
  set moved 1
  while {$moved} {
    set moved 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        if {$dx < 0} { set x [expr {[$area xMin] - $step}] }
        if {$dx > 0} { set x [expr {[$area xMax] + $step}] }
        if {$dy < 0} { set y [expr {[$area yMin] - $step}] }
        if {$dy > 0} { set y [expr {[$area yMax] + $step}] }
        set moved 1
      }
    }
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 4 * $step))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 4 * $step))}]
  return [list $x $y]
}

# The pins that want a diode, each with its spot: the SRAMs' inputs, and
# the gate inputs on the nets that the SRAMs' outputs drive
proc ::macro_diode_targets {} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $iterm {*}[::macro_diode_spot $iterm]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {$sink eq $iterm || ![$sink isInputSignal] || [$master isBlock]
              || [$master getName] eq $::macro_diode_master} {
            continue
          }
          lappend targets [list $sink {*}[[$sink getInst] getLocation]]
        }
      }
    }
  }
  return $targets
}

proc ::macro_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set added 0
  set present 0
  foreach target [::macro_diode_targets] {
    lassign $target iterm x y
    set net [$iterm getNet]
    set found ""
    set nearest $reach
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $::macro_diode_master || [info exists claimed([$inst getName])]} {
        continue
      }
      lassign [$inst getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $nearest} {
        set found [$inst getName]
        set nearest $distance
      }
    }
    if {$found ne ""} {
      set claimed($found) 1
      incr present
      continue
    }
    set index $added
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$index"]
    [$diode findITerm A] connect $net
    set claimed([$diode getName]) 1
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 110 [format "macro_diodes: %d SRAM pins and SRAM-driven gate inputs, %d had a diode beside them, %d diodes added" \
                       [expr {$added + $present}] $present $added]
  return $added
}
