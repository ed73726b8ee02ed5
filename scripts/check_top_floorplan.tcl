source [file join [file dirname [info script]] .. flow common slow_corner.tcl]
source [file join [file dirname [info script]] .. flow common scan_cells.tcl]

open_slow_corner $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# DIE
# Twice as tall as wide
if {[$die dy] != 2 * [$die dx]} {
  fail "die [microns [$die dx]] x [microns [$die dy]] um is not 2:1"
}

# MACROS
# Tiles stand in two columns with their pin edge facing the spine: R0 in the west
# column, MY in the east. SRAMs stand upright in the south band, pins on the west edge
# of the master. The pairs 0 and 1, 3 and 4 face each other across their channel, and
# SRAM 2 faces the spine.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set tiles 0
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $middle}]
  if {$master eq "ffe_tile"} {
    incr tiles
    set expected [expr {$west ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] in the [expr {$west ? "west" : "east"} ] column is [$inst getOrient], not $expected"
    }
  } elseif {$master eq "fakeram_256x128"} {
    if {![regexp {^u_ram_(\d+)/} [$inst getName] -> index]} {
      fail "SRAM [$inst getName] has no index"
      continue
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set facing [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
    dict set srams $index [list $inst $facing $box]
  }
}
if {$tiles != 8 || [dict size $srams] != 5} {
  fail "$tiles tiles and [dict size $srams] SRAMs, not 8 and 5"
} else {
  foreach {left right} {0 1 3 4} {
    lassign [dict get $srams $left] left_inst left_facing left_box
    lassign [dict get $srams $right] right_inst right_facing right_box
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {$left_facing ne "east" || $right_facing ne "west" || $gap <= 0} {
      fail "SRAMs $left and $right do not face each other across a channel"
    } else {
      puts "SRAMs $left and $right face each other across [microns $gap] um"
    }
  }
  lassign [dict get $srams 2] inst facing box
  if {$facing ne "east" || [$box xMax] > $middle} {
    fail "SRAM 2 does not face the spine"
  }
}

# KEEP-OUTS
# No standard cell lies within the row halo of a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies within the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in keep-outs"
}

# PIN SIDES
# Samples on the west edge, decisions on the east edge, everything else on the south.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [expr {[string match adc_* $name] ? "west" : ([string match dec_* $name] ? "east" : "south")}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set on_edge [dict get {east {[$box xMax] == [$die xMax]} west {[$box xMin] == [$die xMin]}
        south {[$box yMin] == [$die yMin]}} $edge]
      if {![expr $on_edge]} {
        fail "pin $name is not on the $edge edge"
      }
    }
  }
}

# ROUTING LAYERS
# Signals route on M1 to M7, and only supplies go above M7.
set top [[$tech findLayer M7] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > [[$tech findLayer M2] getRoutingLevel]} {
  fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) leaves out M2"
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                         $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top} {
      if {[incr high] <= 5} {
        fail "signal net [$net getName] has a shape on [$layer getName]"
      }
      break
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan-in port through buffers to one SI pin at a time,
# and from the last flop's QN to its scan-out port. A chain keeps to one clock.
proc through_buffers {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      }
    }
  }
  list $loads $ports
}

set clock_of {}
set unscanned 0
dict for {clock flops} [scan_flops_by_clock] {
  foreach inst $flops {
    dict set clock_of [$inst getName] $clock
    if {![is_scan_flop $inst]} {
      incr unscanned
    }
  }
}
if {$unscanned} {
  fail "$unscanned flops are not scan flops"
}

set scan_in [scan_ports $::env(SCAN_IN_PORTS)]
set scan_out [scan_ports $::env(SCAN_OUT_PORTS)]
if {[llength $scan_in] != $::env(SCAN_CHAINS) || [llength $scan_out] != $::env(SCAN_CHAINS)} {
  fail "[llength $scan_in] scan-in and [llength $scan_out] scan-out ports, not $::env(SCAN_CHAINS) chains"
}
set chained {}
foreach in_port $scan_in out_port $scan_out clock $::env(SCAN_CHAIN_CLOCKS) {
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set clocks {}
  while {1} {
    if {$net eq "NULL"} {
      fail "chain from $in_port breaks after $length flops"
      break
    }
    lassign [through_buffers $net] loads ports
    if {[llength $loads] == 0} {
      if {$ports ne [list $out_port]} {
        fail "chain from $in_port ends at {$ports} after $length flops, not at $out_port"
      }
      break
    }
    if {[llength $loads] > 1} {
      fail "chain from $in_port forks into [llength $loads] SI pins after $length flops"
      break
    }
    set flop [lindex $loads 0]
    set name [$flop getName]
    if {[dict exists $chained $name]} {
      fail "$name is in two chains, or a chain loops"
      break
    }
    dict set chained $name $in_port
    dict set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[dict keys $clocks] ne [list $clock]} {
    fail "chain from $in_port is clocked by [dict keys $clocks], not $clock alone"
  }
  puts "Scan chain $in_port to $out_port: $length flops on $clock"
}
# CHAIN TAILS
# Each tile chain leaves its tile at a scan_out pin and ends on one top flop of
# SCAN_TAIL_CLOCK, whose QN drives a port of SCAN_TAIL_PORTS. The trace runs back from
# each such port through buffers to the tail flop, and from the flop's SI through
# buffers to the tile pin. Every tile scan_out pin feeds one tail, and no tail flop
# belongs to a top chain.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
      return $driver
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return NULL
}

set tail_ports [scan_ports $::env(SCAN_TAIL_PORTS)]
set tile_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ffe_tile"} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]]} {
        dict set tile_outputs "[$inst getName]/[[$iterm getMTerm] getName]" 0
      }
    }
  }
}
if {[llength $tail_ports] != [dict size $tile_outputs]} {
  fail "[llength $tail_ports] tail ports for [dict size $tile_outputs] tile scan_out pins"
}
foreach port $tail_ports {
  set driver [driver_through_buffers [[$block findBTerm $port] getNet]]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    fail "$port is not driven by a flop's QN through buffers"
    continue
  }
  set flop [$driver getInst]
  set name [$flop getName]
  if {[dict exists $chained $name]} {
    fail "tail flop $name of $port is also in the chain from [dict get $chained $name]"
    continue
  }
  set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
  if {$clock ne $::env(SCAN_TAIL_CLOCK)} {
    fail "tail flop $name of $port is clocked by $clock, not $::env(SCAN_TAIL_CLOCK)"
  }
  set source [driver_through_buffers [[$flop findITerm SI] getNet]]
  set tile_pin [expr {$source eq "NULL" ? "" : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
  if {![dict exists $tile_outputs $tile_pin]} {
    fail "tail flop $name of $port takes SI from {$tile_pin}, not from a tile's scan_out"
    continue
  }
  if {[dict get $tile_outputs $tile_pin]} {
    fail "$tile_pin feeds two tails"
  }
  dict set tile_outputs $tile_pin 1
  dict set chained $name $port
}
dict for {pin used} $tile_outputs {
  if {!$used} {
    fail "tile chain $pin ends on no tail"
  }
}
puts "Scan chain tails: [llength $tail_ports] tile chains end on $::env(SCAN_TAIL_CLOCK) flops at their ports"

dict for {name clock} $clock_of {
  if {![dict exists $chained $name]} {
    fail "flop $name is in no chain"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "Top floorplan check: [llength $failures] failures"
}
puts "Top floorplan check PASS"
