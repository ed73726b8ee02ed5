source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# PRELIMINARY PLACEMENT
# The pins are placed with the floorplan, so the flow skips its placement without
# pins. A plain placement is run here to give the flops the locations that order
# the chains. Global placement starts afresh after this step.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order of one chain's flops, as a U that leaves the port edge and comes back: out
# through the half of the band farther from the scan-in pin, back through the nearer
# half. Each half is cut into strips parallel to the edge, walked in alternate
# directions. Points are {inst along depth}, with depth the distance from the edge.
proc u_order {points port_along} {
  set sorted [lsort -integer -index 1 $points]
  set half [expr {[llength $sorted] / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  if {abs([lindex $upper end 1] - $port_along) > abs([lindex $lower 0 1] - $port_along)} {
    set outward $upper
    set inward $lower
  } else {
    set outward $lower
    set inward $upper
  }

  # Strip width balances the walks along the strips against the steps across them.
  set alongs [lmap point $points {lindex $point 1}]
  set depths [lmap point $points {lindex $point 2}]
  set length [expr {max(1, ([tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs]) / 2)}]
  set depth [expr {[tcl::mathfunc::max {*}$depths] + 1}]
  set strip_count [expr {max(1, round(sqrt(2.0 * $half * $depth / (3.0 * $length))))}]
  set width [expr {$depth / $strip_count + 1}]

  set order {}
  set reverse 0
  foreach part [list $outward $inward] direction {1 -1} {
    set strips {}
    foreach point $part {
      dict lappend strips [expr {$direction * ([lindex $point 2] / $width)}] $point
    }
    foreach key [lsort -integer [dict keys $strips]] {
      set run [lsort -integer -index 1 [dict get $strips $key]]
      if {$reverse} {
        set run [lreverse $run]
      }
      set reverse [expr {!$reverse}]
      lappend order {*}[lmap point $run {lindex $point 0}]
    }
  }
  return $order
}

# Connects scan-in port, flops and scan-out port in order. The scan-out port loses the
# tie cell that drove it in the netlist.
proc stitch {in_port out_port flops} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_term connect $net
  }

  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set out_term [$block findBTerm $out_port]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set drivers [$tied getITerms]
      if {[llength $drivers] > 1} {
        error "SCAN: $out_port shares its net with other loads"
      }
      foreach iterm $drivers {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $net
}

# CHAINS BY CLOCK
set scan_in [scan_ports $::env(SCAN_IN_PORTS)]
set scan_out [scan_ports $::env(SCAN_OUT_PORTS)]
set chains $::env(SCAN_CHAINS)
if {[llength $scan_in] != $chains || [llength $scan_out] != $chains} {
  error "SCAN: $chains chains need as many ports, found [llength $scan_in] scan-in and [llength $scan_out] scan-out"
}

set groups [scan_flops_by_clock]
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
} elseif {[dict size $groups] == 1} {
  set chain_clocks [lrepeat $chains [lindex [dict keys $groups] 0]]
} else {
  error "SCAN: flops of [dict size $groups] clocks, name each chain's clock in SCAN_CHAIN_CLOCKS"
}
foreach clock [dict keys $groups] {
  if {$clock ni $chain_clocks} {
    error "SCAN: no chain for the flops of clock $clock"
  }
}

# CHAIN TAILS
# A chain that leaves a hardened block on a scan-out port ends on the own flop nearest
# that port. From a block far from the port edge, the long wire is then timed from flop
# to flop, and the port is driven from beside it.
if {[info exists ::env(SCAN_TAIL_PORTS)]} {
  set tail_clock $::env(SCAN_TAIL_CLOCK)
  set candidates [dict get $groups $tail_clock]
  foreach out_port [scan_ports $::env(SCAN_TAIL_PORTS)] {
    set out_term [$block findBTerm $out_port]
    set net [$out_term getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"
        || ![[[$driver getInst] getMaster] isBlock]} {
      error "SCAN: $out_port is not driven by a block's scan output"
    }
    lassign [centre [$out_term getBBox]] px py
    set best {}
    foreach inst $candidates {
      lassign [centre [$inst getBBox]] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    set tail [lindex $best 0]
    set candidates [lsearch -all -inline -not -exact $candidates $tail]

    # The block's net keeps no port's name, or the netlist would join it to the port
    $out_term disconnect
    regsub -all {[^A-Za-z0-9_]} "[[$driver getInst] getName]_[[$driver getMTerm] getName]" _ block_net
    $net rename $block_net
    [$tail findITerm SI] connect $net
    set output [$tail findITerm QN]
    set tail_net [$output getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block "[$tail getName]_scan"]
      $output connect $tail_net
    }
    $out_term connect $tail_net
    utl::info FLW 9105 [format "Scan: %s ends on %s, %.1f um from the port." \
      $out_port [$tail getName] [expr {double([lindex $best 1]) / [$block getDbUnitsPerMicron]}]]
  }
  dict set groups $tail_clock $candidates
}

set die [$block getDieArea]
foreach clock [dict keys $groups] {
  set ports {}
  foreach index [lsearch -all -exact $chain_clocks $clock] {
    set in_port [lindex $scan_in $index]
    lappend ports [list $in_port [lindex $scan_out $index] {*}[centre [[$block findBTerm $in_port] getBBox]]]
  }

  # Coordinates along the edge of the scan-in pins and away from it
  lassign [lindex $ports 0] - - x y
  set side_edge [expr {$x <= [$die xMin] || $x >= [$die xMax]}]
  set points {}
  foreach inst [dict get $groups $clock] {
    lassign [centre [$inst getBBox]] fx fy
    lappend points [expr {$side_edge ? [list $inst $fy [expr {abs($fx - $x)}]] : [list $inst $fx [expr {abs($fy - $y)}]]}]
  }
  set points [lsort -integer -index 1 $points]
  set ports [lsort -integer -index [expr {$side_edge ? 3 : 2}] $ports]

  # The chains of a clock share its flops in equal bands along the edge.
  set count [llength $ports]
  set start 0
  foreach port $ports {
    set size [expr {([llength $points] - $start) / $count}]
    set band [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    incr count -1
    lassign $port in_port out_port px py
    stitch $in_port $out_port [u_order $band [expr {$side_edge ? $py : $px}]]
    utl::info FLW 9104 "Scan: chain $in_port to $out_port on clock $clock, [llength $band] flops."
  }
}
