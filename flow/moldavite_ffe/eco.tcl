source [file join [file dirname [info script]] .. common built_corner.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_hold.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# ROUTED DATABASE AT ONE CORNER
# The round at SS starts from the router's result, the round at FF from that of SS.
set corner $::env(ECO_CORNER)
set odb $::env(RESULTS_DIR)/5_route.odb
set start [expr {$corner eq "slow" ? "$::env(RESULTS_DIR)/5_3_fillcell.odb" : $odb}]
# The round at FF reads nets whose wires the round at SS removed. Extraction gives
# them no wire at all, which read hold at FF 23.7 ps too low (-33.7 against -10.0 ps
# on the SS round's output of moldavite_ffe-clean-1) and made the round insert 4,735
# hold buffers. Every net is therefore first estimated from placement, and the
# extracted parasitics then replace the estimate on every net that has wires.
open_built_corner $start $corner placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_$corner.spef
read_spef $::env(OBJECTS_DIR)/eco_$corner.spef
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
puts [format "before: setup WNS %.1f ps, hold WNS %.1f ps at %s" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $corner]

# STATE BEFORE THE REPAIR
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# TILE CLOCK TRIM
# The balance before routing rated the top's own tree on trial global-route parasitics,
# which came out slower than the extracted wires. The tiles' flops are therefore brought
# back to the middle of the arrivals at the top's own flops of clk, read here on
# extracted wires at SS.
# A tile flop is reached at the tile's clock pin plus the clock path of its slow view.
# Delay buffers ahead of the tile trunk are removed, nearest the trunk first, while each
# removal brings the group closer, and added when the group is early.
proc pin_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

set trimmed 0
if {$corner eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[is_flop [sta::sta_to_db_inst [$pin instance]]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set target [expr {($early + $late) / 2}]

  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_tile"} {
      lappend tile_pins [$inst findITerm clk]
    }
  }
  set tile_sum 0.0
  foreach iterm $tile_pins {
    set tile_sum [expr {$tile_sum + [pin_arrival $iterm]}]
  }
  set tile_arrival [expr {$tile_sum / [llength $tile_pins] + [tile_latency]}]
  set excess [expr {$tile_arrival - $target}]
  puts [format "ECO: top flops %.1f to %.1f ps, tile group %.1f ps, %+.1f ps from the middle"     $early $late $tile_arrival $excess]

  set chain {}
  set iterm [[$block findInst tile_clock_trunk_0] findITerm A]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set buffer [$driver getInst]
    if {![string match clock_delay_* [$buffer getName]]} {
      break
    }
    lappend chain $buffer
    set iterm [$buffer findITerm A]
  }

  set tolerance $::env(TOP_CLOCK_TOLERANCE)
  foreach buffer $chain {
    set delay [expr {[pin_arrival [$buffer findITerm Y]] - [pin_arrival [$buffer findITerm A]]}]
    if {$excess <= $tolerance || $delay >= 2 * $excess} {
      break
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input_net
      }
    }
    puts [format "ECO: removed %s (%s, %.1f ps) ahead of the tile trunk"       [$buffer getName] [[$buffer getMaster] getName] $delay]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    set excess [expr {$excess - $delay}]
    incr trimmed
  }

  if {$excess < -$tolerance} {
    set delay_cell [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_BUFFER)] 0]
    set count [expr {round(-$excess / $::env(TOP_CLOCK_DELAY_STEP))}]
    set pin [[$block findInst tile_clock_trunk_0] findITerm A]
    lassign [$pin getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
      set added [insert_buffer -buffer_cell $delay_cell -net [sta::find_net [[$pin getNet] getName]] \
        -load_pins [list [sta::find_pin [$pin getName]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay_eco]
      set pin [[sta::sta_to_db_inst $added] findITerm A]
    }
    puts "ECO: added $count delay buffers ahead of the tile trunk"
    incr trimmed $count
    set excess [expr {$excess + $count * $::env(TOP_CLOCK_DELAY_STEP)}]
  }
  puts [format "ECO: tile group expected %+.1f ps from the middle" $excess]
}

# WHAT THE ROUTED DATABASE MISSES
# The ECO repairs only a database that misses something at this corner: setup (SS),
# hold, or the slew and capacitance limits (SS, with scan_en free, so that the scan
# enable tree is seen), or one whose tile clock group was trimmed above. Every repair
# is followed by a full reroute, which moves the repaired nets again (hence the
# margins below); a database that misses nothing is left as routed.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews 0
set caps 0
if {$corner eq "slow"} {
  unset_case_analysis [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
}
set misses [expr {$hold_wns < 0 || $slews > 0 || $caps > 0 || $trimmed > 0
                  || ($corner eq "slow" && $setup_wns < 0)}]
puts [format "ECO at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations, %d tile trim buffers" \
  $corner $setup_wns $hold_wns $slews $caps $trimmed]
set changes_file $::env(RESULTS_DIR)/5_route.changed_$corner
if {$misses} {
  # REPAIR
  # At SS the scan enable tree is repaired for slew with scan_en free, since the case
  # analysis of function mode hides its nets from repair_design. Setup and hold at SS
  # follow, and hold alone at FF.
  global_route -start_incremental
  if {$corner eq "slow"} {
    # The ECO has no routes for the nets that it makes, and estimates them from
    # placement. On the routed top that estimate read the slew at the loads of single
    # repeaters across a tile column 2.0 to 2.6 times below the extracted figure (a
    # BUFx2 driving 74 um: 98 ps estimated, 257 ps extracted; moldavite_ffe-clean-1), so
    # that a repeater that met the margin here broke the limit once routed (324.7 ps).
    # The slew repair therefore leaves out the weakest repeaters (ECO_WEAK_REPEATERS),
    # which the hold repair below still uses as delay cells.
    set weak [get_lib_cells $::env(ECO_WEAK_REPEATERS)]
    if {![llength $weak]} {
      error "ECO: no cell matches ECO_WEAK_REPEATERS ($::env(ECO_WEAK_REPEATERS))"
    }
    set_dont_use $weak
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use $weak
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
  }
  if {$corner eq "fast"} {
    macro_hold_uncertainty $block
    port_hold_uncertainty $::env(ECO_PORT_HOLD_PORTS)
  }
  set hold_margin [select_hold_endpoints $::env(ECO_HOLD_SELECT) $::env(ECO_HOLD_MARGIN)]
  with_hold_repair {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose}

  # Cells that the repair left alone keep their place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES OF CHANGED NETS
  # A net is routed again when its pins changed or when one of its cells moved or was
  # resized, since its old wires no longer reach the pins. Its old wires go now, so that
  # the next round extracts no stale wire, and global route gives it new guides.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
    [dict size $changed] nets to route again"
  set stream [open $changes_file w]
  puts $stream [dict size $changed]
  close $stream
  global_route -end_incremental
} else {
  puts "ECO at $corner: nothing missed, nothing repaired"
  set stream [open $changes_file w]
  puts $stream 0
  close $stream
}
write_db $odb
