# CLOCK GROUPS
# A group is a set of sinks of clk that move together, the pins through which it is fed,
# and a constant added to its arrival:
#   a clock gate, fed at its CLK pin, with the flops behind it as sinks
#   an SRAM, fed through its own buffer
#   the ungated flops on one net of the tree
#   the eight tiles, fed through the trunk of their tree, with the tiles' own clock path
# Delay buffers ahead of a group, and buffers that feed it alone, belong to the group.

# Buffers and the delay cells (HB) of the balance
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  string match *DF* [[$inst getMaster] getName]
}

# Flop and macro clock pins at the end of a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_gate $inst]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]]
    } elseif {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Net at the root of a clock net, up through its buffers
proc clock_root {net} {
  while {[set source [$net getFirstOutput]] ne "NULL" && [is_buffer [$source getInst]]} {
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $net
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pins that feed a group: up from its own pins through every buffer that feeds nothing else
proc group_entry {pins} {
  while {1} {
    set net [[lindex $pins 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [input_loads $net]] != [llength $pins]} {
      return $pins
    }
    set pins [list [[$driver getInst] findITerm A]]
  }
}

# Ungated nets of clk that reach flops
proc ungated_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    foreach iterm [input_loads $net] {
      if {[is_flop [$iterm getInst]]} {
        if {[[clock_root $net] getName] eq "clk"} {
          lappend leaves $net
        }
        break
      }
    }
  }
  return $leaves
}

# Nets of the tree of clk driven by its own buffers, delay buffers and gate leaves aside
proc tree_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set name [lindex [split [[$driver getInst] getName] /] end]
    if {[string match clock_delay* $name] || [string match tile_clock* $name]} {
      continue
    }
    if {[[clock_root $net] getName] eq "clk"} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock path inside the tile, from its slow view: the mean of the earliest and latest
proc tile_latency {} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {![string match *ffe_tile* [file tail $library]]} {
      continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    set values {}
    foreach type {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> value]} {
        error "no ${type}_clock_tree_path in $library"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  error "no slow tile view among SLOW_LIB_FILES"
}

# Flops whose data input a port drives, through buffers alone
proc port_flops {block} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} {
      continue
    }
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          dict set flops [$inst getName] 1
        }
      }
    }
  }
  return $flops
}

# A group that holds port flops is balanced TOP_PORT_CLOCK_ADVANCE ps ahead of the
# others, by adding that much to its arrival.
proc port_offset {sinks ports} {
  foreach iterm $sinks {
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      return $::env(TOP_PORT_CLOCK_ADVANCE)
    }
  }
  return 0.0
}

proc clock_groups {block} {
  set ports [port_flops $block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [[clock_root $net] getName] eq "clk"} {
        set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} {
          lappend groups [list [group_entry [list [$inst findITerm CLK]]] $sinks [port_offset $sinks $ports]]
        }
      }
    } elseif {$master eq "fakeram_256x128"} {
      set pin [$inst findITerm clk]
      lappend groups [list [group_entry [list $pin]] [list $pin] 0.0]
    }
  }

  foreach net [ungated_leaves $block] {
    set flops [lmap iterm [input_loads $net] {expr {[is_flop [$iterm getInst]] ? $iterm : [continue]}}]
    lappend groups [list [group_entry $flops] $flops [port_offset $flops $ports]]
  }

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_tile"} {
      lappend tiles [$inst findITerm clk]
    }
  }
  set trunk [$block findInst tile_clock_trunk_0]
  lappend groups [list [group_entry [list [$trunk findITerm A]]] $tiles [tile_latency]]
  return $groups
}

# Median arrival over the groups
proc median_arrival {block} {
  set arrivals [lsort -real [lmap group [clock_groups $block] {group_arrival $group}]]
  lindex $arrivals [expr {[llength $arrivals] / 2}]
}

proc group_arrival {group} {
  lassign $group pins sinks offset
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
  }
  expr {$total / [llength $sinks] + $offset}
}

# BALANCE
# Brings every group to TOP_CLOCK_TARGET ps, within TOP_CLOCK_TOLERANCE, in rounds. In
# each round a late group drops as many delay cells of its own as its lead holds steps,
# where it has them, and an early group gets as many TOP_CLOCK_DELAY_CELL of
# TOP_CLOCK_DELAY_CELL_STEP ps as its lag holds, then as many TOP_CLOCK_DELAY_BUFFER
# of TOP_CLOCK_DELAY_STEP ps as the rest holds, at least one cell. The buffers go ahead
# of the delay cells, so that a late group drops the small steps first. The script
# refresh then updates the parasitics. New cells are named after prefix, in the scope
# of the pins that they feed.
proc balance_clock {prefix rounds refresh {target {}} {hoist 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$target eq {}} {
    set target $::env(TOP_CLOCK_TARGET)
  }
  set tolerance $::env(TOP_CLOCK_TOLERANCE)
  set step $::env(TOP_CLOCK_DELAY_STEP)
  set delay_cell [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_BUFFER)] 0]
  set coarse_step $::env(TOP_CLOCK_DELAY_CELL_STEP)
  set coarse_cell [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_CELL)] 0]
  if {$delay_cell eq "" || $coarse_cell eq ""} {
    error "balance_clock: no cell $::env(TOP_CLOCK_DELAY_BUFFER) or $::env(TOP_CLOCK_DELAY_CELL)"
  }
  set drive_cell [lindex [get_lib_cells */$::env(TOP_TILE_CLOCK_BUFFER)] 0]
  set dropped 0
  set added 0
  set hoisted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set leaves [tree_nets $block]
    foreach group [clock_groups $block] {
      set pins [lindex $group 0]
      set arrival [group_arrival $group]
      if {$arrival > $target + $tolerance} {
        # A late group can only drop the first delay buffer of its own. Feeding it higher
        # up the builder's tree overloads the nets there and slows their other groups.
        set excess [expr {$arrival - $target}]
        while {$excess > $tolerance && [llength $pins] == 1} {
          set first [[lindex $pins 0] getInst]
          if {![string match clock_delay* [lindex [split [$first getName] /] end]]} {
            break
          }
          set next [input_loads [[$first findITerm Y] getNet]]
          set first_step [expr {[[$first getMaster] getName] eq $::env(TOP_CLOCK_DELAY_CELL) ? $coarse_step : $step}]
          remove_buffers [sta::find_instance [$first getName]]
          set pins [expr {[llength $next] == 1 ? $next : {}}]
          set excess [expr {$excess - $first_step}]
          incr dropped
          incr changed
        }
        # A group still late with no delay buffer of its own is moved to the nearest
        # net of the tree, within TOP_CLOCK_NET_REACH um, whose driver is
        # reached at least half its excess earlier. The builder clusters some gate
        # copies with sinks 80 um away, and such a copy came out 70 ps late behind the
        # split buffer that brought its clock back.
        if {$hoist && $excess > $tolerance && [llength $pins] == 1} {
          set pin [lindex $pins 0]
          set source [[$pin getNet] getFirstOutput]
          if {$source ne "NULL"} {
            set current [get_property [sta::find_pin [$source getName]] arrival_max_rise]
            lassign [$pin getAvgXY] found x y
            set best {}
            foreach net $leaves {
              set driver [$net getFirstOutput]
              if {[get_property [sta::find_pin [$driver getName]] arrival_max_rise] > $current - $excess / 2} {
                continue
              }
              lassign [$driver getAvgXY] found driver_x driver_y
              set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
              if {$distance <= $::env(TOP_CLOCK_NET_REACH) * $dbu && ($best eq {} || $distance < [lindex $best 1])} {
                set best [list $net $distance]
              }
            }
            if {$best ne {}} {
              $pin disconnect
              $pin connect [lindex $best 0]
              incr hoisted
              incr changed
            }
          }
        }
      } elseif {$arrival < $target - $tolerance} {
        set net [sta::find_net [[[lindex $pins 0] getNet] getName]]
        set lag [expr {$target - $arrival}]
        set coarse [expr {int($lag / $coarse_step)}]
        set count [expr {int(($lag - $coarse * $coarse_step) / $step)}]
        if {$coarse + $count == 0} {
          set count 1
        }
        # Sinks fed straight from a net that also feeds others get a clock buffer of the
        # tree's size at their centre first, and the delay buffers go ahead of it. A delay
        # buffer in its place, at one sink, drove the core reset synchronizer 80 um away
        # at 83 ps of clock slew at TT (moldavite_ffe-clean-1).
        if {[llength $pins] > 1} {
          set cx 0.0
          set cy 0.0
          foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
          }
          lassign [beside_blocks [expr {$cx / [llength $pins]}] [expr {$cy / [llength $pins]}] \
            [block_boxes $block] [expr {6 * $dbu}]] cx cy
          set drive [insert_buffer -buffer_cell $drive_cell -net $net \
            -load_pins [lmap pin $pins {sta::find_pin [$pin getName]}] \
            -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $prefix]
          set pins [list [[sta::sta_to_db_inst $drive] findITerm A]]
          incr added
          if {$count > 0} {
            incr count -1
          }
        }
        lassign [[lindex $pins 0] getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        foreach {cell cells} [list $coarse_cell $coarse $delay_cell $count] {
          for {set index 0} {$index < $cells} {incr index} {
            set delay [insert_buffer -buffer_cell $cell -net $net \
              -load_pins [lmap pin $pins {sta::find_pin [$pin getName]}] -location $location -buffer_name $prefix]
            set pins [list [[sta::sta_to_db_inst $delay] findITerm A]]
            incr added
          }
        }
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    uplevel #0 $refresh
  }

  set arrivals [lsort -real -index 0 [lmap group [clock_groups $block] {
    list [group_arrival $group] [[lindex $group 1 0] getName]
  }]]
  utl::info FLW 9134 [format "Clock tree: %d groups at %.1f to %.1f ps (target %s ps), %d delay buffers dropped, %d added, %d groups moved to an earlier leaf, %d rounds." \
    [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] $target $dropped $added $hoisted [expr {min($round, $rounds)}]]
  foreach arrival [concat [lrange $arrivals 0 1] [lrange $arrivals end-1 end]] {
    if {abs([lindex $arrival 0] - $target) > $tolerance} {
      utl::warn FLW 9137 [format "Clock tree: group of %s at %.1f ps." [lindex $arrival 1] [lindex $arrival 0]]
    }
  }
  lassign [clock_reach $block] worst name
  utl::info FLW 9139 [format "Clock tree: longest reach from a clock driver to a load after the balance %.1f um (%s)." $worst $name]
}

# LONG CLOCK NETS
# The tree builder's upper nets reach far: each of the four nets under the root fed 9 to
# 16 leaf buffers up to 150 um away (clean rebuild, 4_cts.odb). Such a net's delay is
# mostly wire, which global route and detailed route lay differently from the estimate
# and from each other, and which shrinks less than a buffer from SS to FF. On the trial
# global route one leaf stage took 161 ps at FF against 36 ps for its neighbour, and
# hold at FF fell to -70.7 ps. Each clock net of the builder's tree is therefore split
# until every load lies within reach (um, Manhattan) of its driver: the far loads are
# grouped by the side of the driver on which they lie, and each group gets a buffer
# reach um along the way to its centre, or at the centre when that is nearer. The
# tiles' own tree is left as built. A buffer that would land on a macro is moved to
# the nearest point beside it, out of the channels between tiles, which hold no rows.
proc block_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc inside_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# The nearest point to (x, y) outside every box, each grown by clearance. The channels
# between the tiles hold no rows: with a clearance of half a channel or more, a point
# in a channel leaves it along the channel, to the spine or to an edge.
proc beside_blocks {x y boxes clearance} {
  set grown [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
  }]
  set best [list 0 $x $y]
  set inside 0
  set exits {}
  foreach box $grown {
    if {[inside_box $x $y $box]} {
      set inside 1
      lassign $box x0 y0 x1 y1
      lappend exits [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]
    }
  }
  if {!$inside} {
    return [list $x $y]
  }
  foreach exit [lsort -real -index 0 $exits] {
    lassign $exit distance ex ey
    set free 1
    foreach box $grown {
      if {[inside_box $ex $ey $box]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $ex $ey]
    }
  }
  return [list $x $y]
}

proc split_clock_net {net reach depth cell boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth <= 0} {
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set limit [expr {$reach * $dbu}]
  set sides [dict create]
  foreach iterm [input_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) <= $limit} {
      continue
    }
    if {abs($x - $dx) >= abs($y - $dy)} {
      set side [expr {$x >= $dx ? "east" : "west"}]
    } else {
      set side [expr {$y >= $dy ? "north" : "south"}]
    }
    dict lappend sides $side [list $iterm $x $y]
  }
  set added 0
  foreach side [lsort [dict keys $sides]] {
    set group [dict get $sides $side]
    set cx 0.0
    set cy 0.0
    foreach load $group {
      set cx [expr {$cx + [lindex $load 1]}]
      set cy [expr {$cy + [lindex $load 2]}]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set fraction [expr {$distance > $limit ? $limit / $distance : 1.0}]
    lassign [beside_blocks [expr {$dx + ($cx - $dx) * $fraction}] [expr {$dy + ($cy - $dy) * $fraction}] \
      $boxes [expr {6 * $dbu}]] bx by
    # The buffer is made in the database, since the resizer's insert_buffer cannot run
    # on the placement parasitics that the tree builder left (EST-0104).
    set master [[ord::get_db] findMaster $cell]
    set name [format "clock_split_%d" [incr ::clock_split_count]]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($bx - [$master getWidth] / 2.0)}] [expr {round($by)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $output setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm Y] connect $output
    [$inst findITerm A] connect $net
    incr added
    incr added [split_clock_net $output $reach [expr {$depth - 1}] $cell $boxes]
  }
  return $added
}

# Longest Manhattan distance from a clock net's driver to one of its loads, in um
proc clock_reach {block} {
  set worst {0.0 {}}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [input_loads $net] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / [$block getDbUnitsPerMicron]}]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance [$net getName]]
      }
    }
  }
  return $worst
}

proc split_clock_nets {reach cell} {
  set ::clock_split_count 0
  set block [ord::get_db_block]
  set boxes [block_boxes $block]
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      continue
    }
    if {[string match tile_clock* [[$driver getInst] getName]]} {
      continue
    }
    lappend nets $net
  }
  set split 0
  set added 0
  foreach net $nets {
    set count [split_clock_net $net $reach 6 $cell $boxes]
    if {$count} {
      incr split
      incr added $count
    }
  }
  lassign [clock_reach $block] worst name
  utl::info FLW 9138 [format "Clock tree: %d clock nets split by %d buffers for a reach of %s um; longest reach now %.1f um (%s)." \
    $split $added $reach $worst $name]
}
