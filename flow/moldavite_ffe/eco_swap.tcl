source [file join [file dirname [info script]] .. common built_corner.tcl]

# HOLD BY THRESHOLD VOLTAGE ON THE ROUTED TOP
# The ECO's full reroute moves hold by up to about 15 ps, so that its FF round, which
# repairs with a 15 ps margin, can still leave an endpoint a few ps short once routed
# (moldavite_ffe-clean-2: -3.5 ps at u_ram_4/write_data_q[55]/SI). Such an endpoint is
# mended here without new wires: a cell on its data path, the launching flop first,
# is swapped from LVT to the RVT cell of the same name, whose layout differs only in its
# threshold implant, so that every wire and pin stays where it was.
# Three sessions (ECO_SWAP_STEP):
#   choose  at FF with extracted wires: swaps in the timer until every hold endpoint has
#           ECO_SWAP_HOLD_MARGIN ps, and writes the list of swaps (6_0_swap.list)
#   apply   without timing or extraction: makes the listed swaps in 5_route.odb. A
#           database written after extraction has its wires reordered, and the GDS
#           written from it lost two M2 segments that the database kept (sign-off's
#           gds/wires item, moldavite_ffe-clean-2), so the write is kept apart.
#   check   at SS with extracted wires: the swapped top must meet setup and the slew
#           and capacitance limits, or the stage fails.
set step $::env(ECO_SWAP_STEP)
set odb $::env(RESULTS_DIR)/5_route.odb
set list_file $::env(RESULTS_DIR)/6_0_swap.list
set margin $::env(ECO_SWAP_HOLD_MARGIN)

proc ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

proc read_swaps {file} {
  if {![file exists $file]} {
    error "ECO swap: no $file from the step that chooses the swaps"
  }
  set stream [open $file]
  set rows {}
  foreach row [split [string trim [read $stream]] "\n"] {
    if {$row ne ""} {
      lappend rows $row
    }
  }
  close $stream
  return $rows
}

if {$step eq "apply"} {
  read_db $odb
  set block [ord::get_db_block]
  set rows [read_swaps $list_file]
  foreach row $rows {
    lassign $row name old new
    # The names are the timer's, which the database escapes differently
    set found [sta::find_instance $name]
    if {$found eq "NULL" || $found eq ""} {
      error "ECO swap: no instance $name"
    }
    set inst [sta::sta_to_db_inst $found]
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
      error "ECO swap: no master $new"
    }
    if {[[$inst getMaster] getName] ne $new} {
      if {[[$inst getMaster] getName] ne $old} {
        error "ECO swap: $name is [[$inst getMaster] getName], not $old"
      }
      if {![$inst swapMaster $master]} {
        error "ECO swap: $name could not take $new"
      }
    }
    puts "ECO swap: $name now $new"
  }
  if {[llength $rows]} {
    write_db $odb
  }
  puts "ECO swap: [llength $rows] swaps in $odb"
  exit
}

set corner [expr {$step eq "choose" ? "fast" : "slow"}]
open_built_corner $odb $corner extracted
set block [ord::get_db_block]

if {$corner eq "fast"} {
  set swapped {}
  puts "ECO swap: hold WNS [ps [sta::worst_slack_cmd min]] ps at fast before"
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    foreach end $ends {
      set done 0
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [format %.1f [get_property $end slack]]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $swapped $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
          continue
        }
        set rvt [get_lib_cells */${base}_ASAP7_75t_R]
        if {![llength $rvt]} {
          continue
        }
        replace_cell $inst [lindex $rvt 0]
        dict set swapped $name [list $master ${base}_ASAP7_75t_R]
        puts "ECO swap: $name $master -> ${base}_ASAP7_75t_R for $endpoint at $slack ps"
        set done 1
        break
      }
      if {!$done} {
        error "ECO swap: no LVT cell left to swap on the hold path to $endpoint ($slack ps)"
      }
    }
  }
  set wns [sta::worst_slack_cmd min]
  puts "ECO swap: [dict size $swapped] cells swapped, hold WNS [ps $wns] ps at fast after"
  if {[sta::time_sta_ui $wns] < $margin} {
    error "ECO swap: hold WNS [ps $wns] ps at fast, under the margin of $margin ps"
  }
  set stream [open $list_file w]
  dict for {name masters} $swapped {
    puts $stream [list $name {*}$masters]
  }
  close $stream
} else {
  set rows [read_swaps $list_file]
  foreach row $rows {
    set inst [get_cells [lindex $row 0]]
    if {[get_property $inst ref_name] ne [lindex $row 2]} {
      error "ECO swap: [lindex $row 0] is [get_property $inst ref_name], not [lindex $row 2]"
    }
    set worst {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    puts "ECO swap: [lindex $row 0] now [get_property $inst ref_name], worst setup slack at its output [format %.1f $worst] ps"
  }
  set wns [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ECO swap: [llength $rows] cells swapped, setup WNS [ps $wns] ps at slow, $slews slew and $caps capacitance violations"
  if {[sta::time_sta_ui $wns] < 0 || $slews || $caps} {
    error "ECO swap: the swapped top misses setup or a limit at slow"
  }
}
