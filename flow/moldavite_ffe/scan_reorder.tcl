source [file join [file dirname [info script]] .. common scan_cells.tcl]

set block [ord::get_db_block]

# The script runs inside the flow's step procedure, so the names that its procedures
# share are global.
set ::repeater_masters {}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeater_masters $master]} {
    set cell [get_lib_cells -quiet */$master]
    dict set ::repeater_masters $master [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
  }
  dict get $::repeater_masters $master
}

# Whether a net feeds only scan: SI pins, scan-out ports, and buffers that feed only scan.
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || ![scan_only [$output getNet]]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    set scan 0
    foreach pattern $::env(SCAN_OUT_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        set scan 1
      }
    }
    if {!$scan} {
      return 0
    }
  }
  return 1
}

# Ends of a scan net through buffers, as {kind pin entry}: SI pins (flop) and scan-out
# ports (port), with the pin through which each is reached, the one that the restitch
# takes off its net. That pin is the input of the outermost buffer that feeds only scan.
# A buffer that also feeds data loads stays on its net with them, and the end is taken
# at a pin behind it: in release-1.1f the scan-out end of chain 16 was taken at the
# input of place9199, which also fed SRAM 3's write data bit 7, and the restitch moved
# that bit to the new tail flop (write_data_q[27]). A flop that also drives a data
# output through buffers keeps that port out of its ends.
proc scan_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set whole [scan_only [$output getNet]]
          foreach end [scan_ends [$output getNet]] {
            if {$whole} {
              lappend ends [lreplace $end 2 2 $iterm]
            } else {
              lappend ends $end
            }
          }
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends [list flop $iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pattern $::env(SCAN_OUT_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        lappend ends [list port $bterm $bterm]
        break
      }
    }
  }
  return $ends
}

# Follows one chain from its scan-in port. Returns the net on the first SI pin, the
# flops in order and the pin through which the last flop reaches the scan-out port.
proc trace_chain {in_port out_port clock} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set seen {}
  set head NULL
  while {1} {
    if {$net eq "NULL"} {
      error "SCAN: chain from $in_port breaks after [llength $flops] flops"
    }
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      error "SCAN: chain from $in_port has [llength $ends] ends after [llength $flops] flops, not one"
    }
    lassign [lindex $ends 0] kind pin out_pin
    if {$kind eq "port"} {
      if {[$pin getName] ne $out_port} {
        error "SCAN: chain from $in_port ends at [$pin getName], not $out_port"
      }
      break
    }
    set inst [$pin getInst]
    set name [$inst getName]
    if {![dict exists $::clock_of $name]} {
      error "SCAN: $name on the chain from $in_port is excluded from scan or has no clock"
    }
    if {[dict get $::clock_of $name] ne $clock} {
      error "SCAN: $name on the chain from $in_port is clocked by [dict get $::clock_of $name], not $clock"
    }
    if {[dict exists $seen $name]} {
      error "SCAN: chain from $in_port passes $name twice"
    }
    dict set seen $name 1
    if {![llength $flops]} {
      set head [$pin getNet]
    }
    lappend flops $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      error "SCAN: $name has no QN pin"
    }
    set net [$output getNet]
  }
  if {![llength $flops]} {
    error "SCAN: chain from $in_port holds no flop"
  }
  list $head $flops $out_pin
}

proc leaf_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "SCAN: [$inst getName] has no clock net on CLK"
  }
  [$clock_pin getNet] getName
}

# Net where the clock path to a leaf joins another's: up from the leaf through
# drivers that feed nothing else
proc branch_of {leaf} {
  set net [[ord::get_db_block] findNet $leaf]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 1} {
      return [$net getName]
    }
  }
}

proc pin_xy {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

proc port_xy {name} {
  lrange [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] 1 2
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Figures of one chain: flops, flop-to-flop hops, hops on one leaf, Manhattan wire
# of the hops and of the legs to the two ports in um
proc chain_figures {in_port out_port flops} {
  set same 0
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[leaf_of $from] eq [leaf_of $to]} {
      incr same
    }
    incr length [distance [pin_xy [$from findITerm QN]] [pin_xy [$to findITerm SI]]]
  }
  set in_leg [distance [port_xy $in_port] [pin_xy [[lindex $flops 0] findITerm SI]]]
  set out_leg [distance [pin_xy [[lindex $flops end] findITerm QN]] [port_xy $out_port]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [llength $flops] [expr {[llength $flops] - 1}] $same [expr {double($length) / $dbu}] \
    [expr {double($in_leg) / $dbu}] [expr {double($out_leg) / $dbu}]
}

proc centre_of {members} {
  set count [llength $members]
  list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double($count)}]
}

# Shortens a path of {item x y} points between two fixed ends by reversing stretches
# of it (2-opt), for at most passes rounds.
proc shorten {path start end {passes 20}} {
  set points [concat [list [list {} {*}$start]] $path [list [list {} {*}$end]]]
  set last [expr {[llength $points] - 1}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      set a [lrange [lindex $points $i] 1 2]
      set b [lrange [lindex $points [expr {$i + 1}]] 1 2]
      set ab [distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set c [lrange [lindex $points $j] 1 2]
        set d [lrange [lindex $points [expr {$j + 1}]] 1 2]
        if {[distance $a $c] + [distance $b $d] < $ab + [distance $c $d]} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          set b [lrange [lindex $points [expr {$i + 1}]] 1 2]
          set ab [distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  lrange $points 1 end-1
}

# Path through {item x y} points from one place towards another: nearest first, then
# shortened
proc short_walk {points from to} {
  set walk {}
  set here $from
  while {[llength $points]} {
    set best 0
    set best_distance [distance $here [lrange [lindex $points 0] 1 2]]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set d [distance $here [lrange [lindex $points $index] 1 2]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set point [lindex $points $best]
    lappend walk $point
    set here [lrange $point 1 2]
    set points [lreplace $points $best $best]
  }
  shorten $walk $from $to
}

# DATA LOADS
# Loads other than SI pins and scan-out ports that a chain's flops drive through
# buffers, as a dict from load (instance/pin or port) to the flop that drives it. The
# restitch must leave every one of them on its flop.
proc is_scan_out {bterm} {
  foreach pattern $::env(SCAN_OUT_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc data_loads {net flop {loads {}}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set loads [data_loads [$output getNet] $flop $loads]
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      dict set loads [$iterm getName] $flop
    }
  }
  foreach bterm [$net getBTerms] {
    if {![is_scan_out $bterm]} {
      dict set loads [$bterm getName] $flop
    }
  }
  return $loads
}

# Instance that drives a load through buffers, or an empty name
proc load_source {load} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $load]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $load]
    if {$bterm eq "NULL"} {
      return ""
    }
    set net [$bterm getNet]
  }
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Stops on any load of loads that another instance drives now
proc check_data_loads {loads} {
  set moved 0
  dict for {load flop} $loads {
    set source [load_source $load]
    if {$source ne $flop} {
      if {$moved < 10} {
        puts "SCAN: data load $load driven from [expr {$source eq {} ? {nothing} : $source}], was $flop"
      }
      incr moved
    }
  }
  if {$moved} {
    error "SCAN: $moved data loads of the scan flops moved by the restitch"
  }
  return [dict size $loads]
}

# CHAINS AS STITCHED
set scan_in [scan_ports $::env(SCAN_IN_PORTS)]
set scan_out [scan_ports $::env(SCAN_OUT_PORTS)]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
if {[llength $scan_in] != $::env(SCAN_CHAINS) || [llength $scan_out] != $::env(SCAN_CHAINS)
    || [llength $chain_clocks] != $::env(SCAN_CHAINS)} {
  error "SCAN: $::env(SCAN_CHAINS) chains, found [llength $scan_in] scan-in ports, [llength $scan_out] scan-out ports and [llength $chain_clocks] clocks"
}

set ::clock_of {}
dict for {clock flops} [scan_flops_by_clock] {
  foreach inst $flops {
    dict set ::clock_of [$inst getName] $clock
  }
}

set chains {}
foreach in_port $scan_in out_port $scan_out clock $chain_clocks {
  lassign [trace_chain $in_port $out_port $clock] head flops out_pin
  dict set chains $in_port [dict create out_port $out_port clock $clock head $head flops $flops \
    out_pin $out_pin before [chain_figures $in_port $out_port $flops]]
}

# PORT EDGE
# Coordinates along the edge nearest the scan-in ports and away from it
set die [$block getDieArea]
set ::scan_die $die
proc edge_coordinates {x y} {
  set die $::scan_die
  switch -- $::scan_edge {
    south {list $x [expr {$y - [$die yMin]}]}
    north {list $x [expr {[$die yMax] - $y}]}
    west {list $y [expr {$x - [$die xMin]}]}
    east {list $y [expr {[$die xMax] - $x}]}
  }
}

lassign [port_xy [lindex $scan_in 0]] port_x port_y
set ::scan_edge [lindex [lsort -integer -index 1 [list \
  [list south [expr {$port_y - [$die yMin]}]] [list north [expr {[$die yMax] - $port_y}]] \
  [list west [expr {$port_x - [$die xMin]}]] [list east [expr {[$die xMax] - $port_x}]]]] 0 0]

# NEW ORDER BY CLOCK
# The flops of a clock are grouped by the net on their CLK pin (the leaf), and the
# leaves by the net where their clock path joins another's (the branch). A hop
# between two branches gets the derate on every uncommon stage of the tree, so a
# chain walks one branch at a time, one leaf at a time. Leaves are handed to the
# chains in order along the port edge, and only the leaf at the boundary between
# two chains is split, so that the chain lengths stay equal.
set orders {}
foreach clock [lsort -unique $chain_clocks] {
  set ports {}
  set groups {}
  dict for {in_port chain} $chains {
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    set in_xy [port_xy $in_port]
    set out_xy [port_xy [dict get $chain out_port]]
    lappend ports [list $in_port [lindex [edge_coordinates {*}$in_xy] 0] $in_xy $out_xy]
    foreach inst [dict get $chain flops] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups [leaf_of $inst] [list $inst $x $y [lindex [edge_coordinates $x $y] 0]]
    }
  }
  set ports [lsort -integer -index 1 $ports]

  set branch_members {}
  dict for {leaf members} $groups {
    dict lappend branch_members [branch_of $leaf] {*}$members
  }
  set queue {}
  set total 0
  dict for {leaf members} $groups {
    set branch [branch_of $leaf]
    set branch_along [lindex [edge_coordinates {*}[centre_of [dict get $branch_members $branch]]] 0]
    set along [lindex [edge_coordinates {*}[centre_of $members]] 0]
    lappend queue [list $leaf $along [lsort -integer -index 3 $members] $branch_along]
    incr total [llength $members]
  }
  set queue [lsort -real -index 3 [lsort -real -index 1 $queue]]

  set count [llength $ports]
  foreach port $ports {
    lassign $port in_port - in_xy out_xy
    set size [expr {$total / $count}]
    incr total -$size
    incr count -1
    set branches {}
    set taken 0
    while {$taken < $size} {
      lassign [lindex $queue 0] leaf along members
      set need [expr {$size - $taken}]
      if {[llength $members] <= $need} {
        set queue [lrange $queue 1 end]
      } else {
        lset queue 0 2 [lrange $members $need end]
        set members [lrange $members 0 [expr {$need - 1}]]
      }
      dict lappend branches [branch_of $leaf] [list $leaf $members]
      incr taken [llength $members]
    }

    # Branch order: a U out through the half of the band farther from the scan-in
    # port and back through the nearer half, then shortened between the two ports.
    set centres {}
    dict for {branch pieces} $branches {
      set members [concat {*}[lmap piece $pieces {lindex $piece 1}]]
      set xy [centre_of $members]
      lappend centres [list $pieces {*}$xy {*}[edge_coordinates {*}$xy] [llength $members]]
    }
    set centres [lsort -real -index 3 $centres]
    set lower {}
    set upper {}
    set seen 0
    foreach centre $centres {
      if {$seen < $size / 2} {
        lappend lower $centre
      } else {
        lappend upper $centre
      }
      incr seen [lindex $centre 5]
    }
    set port_along [lindex [edge_coordinates {*}$in_xy] 0]
    if {[llength $upper] && [llength $lower]
        && abs([lindex $upper end 3] - $port_along) <= abs([lindex $lower 0 3] - $port_along)} {
      lassign [list $upper $lower] lower upper
    }
    set path [concat [lsort -real -index 4 $upper] [lsort -real -decreasing -index 4 $lower]]
    set path [shorten [lmap centre $path {lrange $centre 0 2}] $in_xy $out_xy]

    # Leaves of each branch, then flops of each leaf, each walked from the previous
    # flop towards the next branch or leaf, or the scan-out port after the last.
    set order {}
    set from $in_xy
    foreach step $path next [lrange $path 1 end] {
      set to [expr {$next eq "" ? $out_xy : [lrange $next 1 2]}]
      set leaves [short_walk [lmap piece [lindex $step 0] {list $piece {*}[centre_of [lindex $piece 1]]}] $from $to]
      foreach leaf $leaves next_leaf [lrange $leaves 1 end] {
        set leaf_to [expr {$next_leaf eq "" ? $to : [lrange $next_leaf 1 2]}]
        set walk [short_walk [lmap member [lindex $leaf 0 1] {lrange $member 0 2}] $from $leaf_to]
        lappend order {*}[lmap member $walk {lindex $member 0}]
        set from [lrange [lindex $walk end] 1 2]
      }
    }
    dict set orders $in_port $order
  }
  if {[llength $queue]} {
    error "SCAN: [llength $queue] leaves of clock $clock left over"
  }
}

# RESTITCH
# The data loads of every chain flop are taken down first and checked after.
set ::scan_data_loads {}
dict for {in_port chain} $chains {
  foreach inst [dict get $chain flops] {
    set output [$inst findITerm QN]
    if {[$output getNet] ne "NULL"} {
      set ::scan_data_loads [data_loads [$output getNet] [$inst getName] $::scan_data_loads]
    }
  }
}
if {[llength [info procs ::scan_reorder_spoil]]} {
  # Defined only by the bad-input test (tests/cases/scan_reorder_bad.tcl), which spoils
  # the restitch here.
  ::scan_reorder_spoil
}

# Every SI pin and every pin that leads to a scan-out port is taken off its net first,
# since flops move between the chains of one clock. The scan-in side keeps its net,
# with any buffers on it, and the hops are joined QN to SI without buffers.
set old_nets {}
dict for {in_port chain} $chains {
  foreach inst [dict get $chain flops] {
    set pin [$inst findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
  set out_pin [dict get $chain out_pin]
  lappend old_nets [[$out_pin getNet] getName]
  $out_pin disconnect
}

dict for {in_port chain} $chains {
  set net [dict get $chain head]
  foreach inst [dict get $orders $in_port] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  [dict get $chain out_pin] connect $net
}

# Buffers of the old hops that now drive nothing
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

# CHECK AND REPORT
set data_count [check_data_loads $::scan_data_loads]
utl::info FLW 9108 "Scan reorder: $data_count data loads of the scan flops on their flops as before."
set lengths {}
dict for {in_port chain} $chains {
  set out_port [dict get $chain out_port]
  set clock [dict get $chain clock]
  lassign [trace_chain $in_port $out_port $clock] head flops out_pin
  if {$flops ne [dict get $orders $in_port]} {
    error "SCAN: chain from $in_port does not trace as reordered"
  }
  dict lappend lengths $clock [llength $flops]
  lassign [dict get $chain before] flops_before - same_before length_before in_before out_before
  lassign [chain_figures $in_port $out_port $flops] count hops same length in_leg out_leg
  utl::info FLW 9106 [format "Scan reorder: %s to %s on %s, %d flops (%d before), %d hops, %d on one leaf (%d before), hop wire %.1f um (%.1f), port legs %.1f and %.1f um (%.1f and %.1f)." \
    $in_port $out_port $clock $count $flops_before $hops $same $same_before $length $length_before \
    $in_leg $out_leg $in_before $out_before]
}
dict for {clock sizes} $lengths {
  if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
    error "SCAN: chains of $clock hold $sizes flops"
  }
}
utl::info FLW 9107 "Scan reorder: $removed buffers of the old hops removed."
