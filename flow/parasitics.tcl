# ---------------------------------------------------------------
# parasitics.tcl  Wire and via estimates by timing corner
# ---------------------------------------------------------------

# Sign-off extracts with the kit flow's OpenRCX rules and scales the
# capacitance to 1.12 times nominal at the slow corner (maximum RC) and
# 0.88 times at the fast one (minimum RC), with resistance at nominal.
# The estimates follow the same corners, so that placement, tree and
# repair see the delays that sign-off will. Layer values are the
# platform's nominal correlation; vias take the technology LEF's
# resistance per cut, as the extraction does.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set via_resistance {
  Via1    20.0E-3
  Via2    20.0E-3
  Via3    20.0E-3
  Via4    20.0E-3
  TopVia1  4.0E-3
  TopVia2  2.2E-3
}
set corner_scale {
  slow 1.12
  fast 0.88
}

# A session with one unnamed corner names its RC corner in HLR_RC_CORNER.
set targets {}
if {[info exists ::env(HLR_RC_CORNER)]} {
  lappend targets {} $::env(HLR_RC_CORNER)
} else {
  foreach name $::env(CORNERS) {
    lappend targets [list -corner $name] $name
  }
}

foreach {corner_option name} $targets {
  set scale [expr {[dict exists $corner_scale $name] ? [dict get $corner_scale $name] : 1.0}]

  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc {*}$corner_option -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc {*}$corner_option -via $via -resistance $resistance
  }

  set_wire_rc {*}$corner_option -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  set_wire_rc {*}$corner_option -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
