# ---------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------

proc ::scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port behind a net, through buffers and clock gates, or "".
proc ::scan_source {net} {
  while {$net ne "NULL"} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::scan_position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a stripe and down its east half, so that a chain
# starts and ends at the south edge, where the scan pins are.
proc ::scan_order {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[::scan_position $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half   [expr {[llength $placed] / 2}]
  set west   [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order  {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# ---------------------------------------------------------------
# Flip-flops by clock domain
# ---------------------------------------------------------------

set block [ord::get_db_block]
set domains {clk {chains 7 first 0} axi_clk {chains 1 first 7}}
set synchronizer {}
foreach clock [dict keys $domains] {
  dict set flops $clock {}
}

foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [::scan_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 131 "[$inst getName] is clocked from '$clock', no scan domain"
  }
  dict lappend flops $clock $inst

  # A synchronizer's first stage takes a reset port, its second stage the first.
  set data [::scan_source [[$inst findITerm D] getNet]]
  if {$data in {rst_n axi_rst_n}} {
    lappend synchronizer $inst
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend synchronizer [$load getInst]
      }
    }
  }
}

# ---------------------------------------------------------------
# Chains
# ---------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {clock setting} $domains {
  set chains [dict get $setting chains]
  set stripe [lsort -command {apply {{a b} {
    expr {[lindex [::scan_position $a] 0] - [lindex [::scan_position $b] 0]}
  }}} [dict get $flops $clock]]
  set total [llength $stripe]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set from  [expr {$chain * $total / $chains}]
    set to    [expr {($chain + 1) * $total / $chains - 1}]
    set order [::scan_order [lrange $stripe $from $to]]

    # A chain never ends on a synchronizer stage, because the scan output
    # would then load it in functional mode too.
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [lindex $order $swap] in $synchronizer} {
      incr swap -1
    }
    if {$swap != $last} {
      set tail  [lindex $order $last]
      set order [lreplace $order $last $last [lindex $order $swap]]
      set order [lreplace $order $swap $swap $tail]
    }

    # scan input to the first, each output to the next
    set port  [expr {[dict get $setting first] + $chain}]
    set input [$block findBTerm "scan_in\[$port\]"]
    set net   [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # last output to the scan output, in place of the RTL's tie-off
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied   [$output getNet]
    $output disconnect
    $output connect $net
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
      set driver [::scan_driver $tied]
      odb::dbNet_destroy $tied
      set tied NULL
      if {[string match *dbITerm $driver]} {
        set inst  [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set tied [$input getNet]
        }
        odb::dbInst_destroy $inst
      }
    }

    puts $report "chain $port $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    utl::info FLW 132 "scan chain $port on $clock: [llength $order] flip-flops"
  }
}
close $report
