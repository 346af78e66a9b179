# ---------------------------------------------------------------
# macro_diodes.tcl  Antenna diodes at the SRAMs' edges
# ---------------------------------------------------------------

# check_antennas reads an SRAM's pins from its LEF abstract and sees
# neither the SRAM's own wire behind a pin nor where its output drivers
# join the pin's metal, so a net across an SRAM's edge can break the
# kit's antenna rule in the GDS while check_antennas passes. An SRAM's own
# wire takes up to 41% of the limit. Each SRAM input pin therefore gets an
# sg13g2_antennanp beside it, inside the SRAM's keep-out, and so does
# each gate input that an SRAM output drives.
#
# ::macro_diodes gives each such pin a diode of its own on its net,
# within macro_diode_reach of the spot, and adds one where there is none,
# so that it can run again after repairs that split nets. It returns the
# number of diodes that it added, placed on legal sites and fixed.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach  25.0

# A point macro_diode_margin plus 1 um outside the SRAM's edge nearest to
# the pin, inside its keep-out, in database units
proc ::macro_diode_spot {iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {round(($::macro_diode_margin + 1.0) * $dbu)}]
  set edges [list \
               [list [expr {$x - [$box xMin]}] x [expr {[$box xMin] - $step}]] \
               [list [expr {[$box xMax] - $x}] x [expr {[$box xMax] + $step}]] \
               [list [expr {$y - [$box yMin]}] y [expr {[$box yMin] - $step}]] \
               [list [expr {[$box yMax] - $y}] y [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance axis value
  set $axis $value
  return [list $x $y]
}

# Legal sites for the new diodes nearest to their spots. The keep-outs
# are placement blockages, which would push a diode 40 um or more from its
# pin, and up to 280 um where two keep-outs leave one row between them, so
# they are lifted while the diodes alone are legalized, with every other
# cell locked. They come back soft, since the legalizer's check counts a
# cell in a hard blockage as outside the rows, and the diodes are fixed.
#
# A cell in the first row beside an SRAM's side, 2.1 to 2.4 um from it,
# breaks the kit's NWell rule NW.b1 (PWell between NWells of 1.8 um at
# least) against the SRAM, and none did at 3.5 um. A hard blockage
# macro_diode_margin wide round each SRAM therefore keeps every cell, the
# diodes and later repair buffers too, that far from it.
set ::macro_diode_margin 4.0

proc ::macro_diodes_place {diodes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::macro_diode_margin * $dbu)}]
  set rings {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rings [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set keep_outs {}
  set present {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $rings $corners] >= 0} {
      lappend present $corners
    } elseif {![$blockage isSoft]} {
      lappend keep_outs [list {*}$corners [$blockage getMaxDensity] [$blockage getInstance]]
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach ring $rings {
    if {[lsearch -exact $present $ring] < 0} {
      odb::dbBlockage_create $block {*}$ring
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2 density inst
    if {$inst eq "NULL"} {
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    } else {
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst]
    }
    $blockage setSoft
    if {$density > 0} {
      $blockage setMaxDensity $density
    }
  }
  foreach inst $diodes {
    $inst setPlacementStatus FIRM
  }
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
  set diodes {}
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
    lappend diodes $diode
    incr added
  }
  if {$added} {
    ::macro_diodes_place $diodes
  }
  utl::info FLW 110 [format "macro_diodes: %d SRAM pins and SRAM-driven gate inputs, %d had a diode beside them, %d diodes added" \
                       [expr {$added + $present}] $present $added]
  return $added
}
