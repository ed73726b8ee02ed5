source [file join [file dirname [info script]] .. common built_corner.tcl]

# HOLD BY THRESHOLD VOLTAGE ON THE ROUTED TOP
# The ECO's full reroute moves hold by up to about 15 ps, so that its FF round, which
# repairs with a 15 ps margin, can still leave an endpoint a few ps short once routed
# (moldavite_ffe-clean-2: -3.5 ps at u_ram_4/write_data_q[55]/SI). Such an endpoint is
# mended here without new wires: a cell on its data path, the launching flop first,
# is swapped from LVT to the RVT cell of the same name, whose layout differs only in its
# threshold implant, so that every wire and pin stays where it was.
# At FF (ECO_CORNER=fast) the swaps are made until every hold endpoint has
# ECO_SWAP_HOLD_MARGIN ps, and 5_route.odb is written with them, if any. At SS
# (ECO_CORNER=slow) the swapped database must meet setup and the slew and capacitance
# limits, or the stage fails; it writes nothing.
set corner $::env(ECO_CORNER)
set odb $::env(RESULTS_DIR)/5_route.odb
set list_file $::env(RESULTS_DIR)/6_0_swap.list
open_built_corner $odb $corner extracted
set margin $::env(ECO_SWAP_HOLD_MARGIN)
set block [ord::get_db_block]

proc ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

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
        dict set swapped $name $master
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
  dict for {name master} $swapped {
    puts $stream "$name $master"
  }
  close $stream
  if {[dict size $swapped]} {
    write_db $odb
  }
} else {
  if {![file exists $list_file]} {
    error "ECO swap: no $list_file from the round at fast"
  }
  set stream [open $list_file]
  set rows [split [string trim [read $stream]] "\n"]
  close $stream
  foreach row $rows {
    if {$row eq ""} {
      continue
    }
    set inst [get_cells [lindex $row 0]]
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
