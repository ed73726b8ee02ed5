# Hold uncertainty set at clock pins by the procs below, in ps by pin name; every other
# clock pin takes the clock's own from the SDC (ECO_CLOCK_HOLD_UNCERTAINTY).
set ::eco_pin_hold_uncertainty [dict create]

# SRAM HOLD UNCERTAINTY
# The SRAM's clock pins take ECO_MACRO_HOLD_UNCERTAINTY ps of hold uncertainty in place
# of the clock's own, so that hold at its inputs is repaired with that much more
# margin. Returns the worst hold slack at the SRAMs' inputs before and after.
proc macro_hold {insts} {
  set worst 1e9
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc macro_hold_uncertainty {block} {
  set macro_pins {}
  set macro_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ECO_MACRO_MASTER)} {
      lappend macro_insts [sta::find_instance [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
          lappend macro_pins [sta::find_pin [$iterm getName]]
        }
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    error "no clock pin on a $::env(ECO_MACRO_MASTER)"
  }
  set before [macro_hold $macro_insts]
  set_clock_uncertainty -hold $::env(ECO_MACRO_HOLD_UNCERTAINTY) $macro_pins
  foreach pin $macro_pins {
    dict set ::eco_pin_hold_uncertainty [get_full_name $pin] $::env(ECO_MACRO_HOLD_UNCERTAINTY)
  }
  puts [format "Hold uncertainty %s ps at %d SRAM clock pins, worst SRAM hold %.1f ps, was %.1f ps" \
    $::env(ECO_MACRO_HOLD_UNCERTAINTY) [llength $macro_pins] [macro_hold $macro_insts] $before]
}

# SAMPLE PORT HOLD UNCERTAINTY
# The flops that capture the sample ports take ECO_PORT_HOLD_UNCERTAINTY ps of hold
# uncertainty at their clock pins in place of the clock's own. The ECO's full reroute
# moved hold on these paths by up to 24 ps: the FF round left them at its 15 ps margin,
# and once routed again u_ingress/in_data[322]/D read -8.6 ps (release-1.1e) and
# u_ingress/in_data[284]/D -5.8 ps (release-1.1b), more than the threshold swap can
# mend on a path whose only cells are the port's buffer, RVT hold buffers and the
# capturing flop. The scan-in ports are listed too: their reference flop, chosen by mean
# clock arrival, is another one in flat timing, where the tiles' flops count
# (release-1.1f: 7 ps earlier). Returns nothing; prints the worst hold at those flops
# before and after.
proc port_hold_uncertainty {ports} {
  set block [ord::get_db_block]
  # From each port through buffers and inverters to the flops that capture it
  set nets {}
  foreach pattern $ports {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "port_hold_uncertainty: no port matches $pattern"
    }
    foreach port $matched {
      lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  set clock_pins {}
  set data_pins {}
  set seen {}
  set blocks 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        # A tile's inputs are timed against its own clock pin through its view; the
        # scan-in ports of the tile chains end there, and the tile keeps the clock's
        # own uncertainty.
        incr blocks
        continue
      }
      if {[$master isSequential]} {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
          error "port_hold_uncertainty: [$inst getName] has no CLK pin"
        }
        lappend clock_pins [sta::find_pin [$clock getName]]
        lappend data_pins [sta::find_pin [$iterm getName]]
        continue
      }
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])
          && [dict size $seen] < 100000 && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} {
    error "port_hold_uncertainty: no flop captures $ports"
  }
  set before [port_hold $data_pins]
  set_clock_uncertainty -hold $::env(ECO_PORT_HOLD_UNCERTAINTY) $clock_pins
  foreach pin $clock_pins {
    dict set ::eco_pin_hold_uncertainty [get_full_name $pin] $::env(ECO_PORT_HOLD_UNCERTAINTY)
  }
  puts [format "Hold uncertainty %s ps at %d flops on the listed ports, worst hold there %.1f ps, was %.1f ps; %d block inputs left out" \
    $::env(ECO_PORT_HOLD_UNCERTAINTY) [llength $clock_pins] [port_hold $data_pins] $before $blocks]
}

proc port_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# HOLD SELECTION
# repair_timing -hold takes every endpoint under its margin up to that margin. The ECO
# repairs only the endpoints under ECO_HOLD_SELECT ps, and those up to ECO_HOLD_MARGIN
# ps: their capturing clock pins take (margin - select) ps more hold uncertainty, and
# the repair runs with a margin of select. An endpoint that gets buffers keeps the full
# margin against the reroute; one that the ECO leaves alone keeps its guides, and its
# wires come out much as they were.
# Returns the repair margin. Prints the count of endpoints and clock pins.
proc select_hold_endpoints {select margin} {
  set extra [expr {$margin - $select}]
  if {$extra < 0} {
    error "select_hold_endpoints: margin $margin ps under the selection of $select ps"
  }
  set base $::env(ECO_CLOCK_HOLD_UNCERTAINTY)
  set ends [find_timing_paths -path_delay min -slack_max $select -group_path_count 1000000 \
    -endpoint_path_count 1]
  set clock_pins [dict create]
  set unclocked 0
  foreach end $ends {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin eq "" || $pin eq "NULL"} {
      incr unclocked
      continue
    }
    dict set clock_pins [get_full_name $pin] $pin
  }
  # The clock's own hold uncertainty must be the SDC's: at one pin without a setting of
  # this file, setting it there must leave the endpoint's slack as it was.
  foreach end $ends {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin eq "" || $pin eq "NULL"
        || [dict exists $::eco_pin_hold_uncertainty [get_full_name $pin]]} {
      continue
    }
    set data [get_property $end endpoint]
    set before [get_property $data slack_min]
    set_clock_uncertainty -hold $base $pin
    set after [get_property $data slack_min]
    if {abs($after - $before) > 0.01} {
      error [format "select_hold_endpoints: ECO_CLOCK_HOLD_UNCERTAINTY of %s ps is not the SDC's (slack %.2f ps, %.2f ps with it at %s)" \
        $base $before $after [get_full_name $pin]]
    }
    break
  }
  dict for {name pin} $clock_pins {
    set own $base
    if {[dict exists $::eco_pin_hold_uncertainty $name]} {
      set own [dict get $::eco_pin_hold_uncertainty $name]
    }
    set_clock_uncertainty -hold [expr {$own + $extra}] $pin
    dict set ::eco_pin_hold_uncertainty $name [expr {$own + $extra}]
  }
  puts [format "Hold selection: %d endpoints under %s ps, %d clock pins take %s ps more hold uncertainty, %d endpoints without a clock pin" \
    [llength $ends] $select [dict size $clock_pins] $extra $unclocked]
  return $select
}
