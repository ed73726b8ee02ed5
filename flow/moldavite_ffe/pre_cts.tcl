set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder puts the SRAMs on one tree with the tiles, and pulls that tree ahead
# of the flops by the tiles' own latency, so an SRAM would be clocked well before its
# flops. The clock pins of both macros are taken off the clock here. The SRAMs join the
# register tree once it is built, and the tiles get a tree of their own (post_cts.tcl).
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 ffe_tile}} {
    [$inst findITerm clk] disconnect
    incr macro_pins
  }
}
utl::info FLW 9130 "Clock tree: $macro_pins macro clock pins taken off the clock."

# CLOCK GATE CLONES
# Some clock gates drive flops spread over the height of the die (the sample registers
# in the west band, the SRAM write registers). Their flops are cut into groups no larger
# than TOP_GATE_REGION um each way, by halving the longer side at the median, and each
# group gets its own copy of the gate at its centre. The copies share the enable and
# test enable of the gate.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc sink_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]
}

set limit [expr {round($::env(TOP_GATE_REGION) * $dbu)}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks $limit]
  if {[llength $groups] < 2} {
    continue
  }

  # The gate itself keeps the group nearest to it.
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set best {}
  set centres {}
  foreach group $groups {
    set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
    set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }

  set index 0
  foreach group $groups centre $centres {
    lassign $centre x y
    if {$index == $nearest} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    set clone_net [odb::dbNet_create $block "[$net getName]_$index"]
    $clone_net setSigType CLOCK
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
    incr index
  }
}
utl::info FLW 9132 "Clock tree: $clones clock gate copies."

# GATE LEAVES
# The tree builder gave every gated net a tree of its own, with BUFx24 at each level:
# 762 of them in release-1, more than half of the top's clock power, for groups of 2 to
# 68 flops within one gate region. Each gate copy now drives its flops itself where
# they number TOP_GATE_DIRECT_SINKS or fewer, and otherwise through one
# TOP_GATE_LEAF_BUFFER for each cluster of at most TOP_GATE_LEAF_SINKS flops, at the
# cluster's centre. The builder then makes the trees of clk and cfg_clk alone
# (-clk_nets in CTS_ARGS), and every gated group has the same depth.
proc count_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [count_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [count_groups [lrange $sorted $half end] $limit]
}

set leaf_master [[ord::get_db] findMaster $::env(TOP_GATE_LEAF_BUFFER)]
set leaves 0
set direct 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $::env(TOP_GATE_DIRECT_SINKS)} {
    incr direct
    continue
  }
  set index 0
  foreach group [count_groups $sinks $::env(TOP_GATE_LEAF_SINKS)] {
    set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
    set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
    set leaf [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf_$index"]
    set leaf_net [odb::dbNet_create $block "[$net getName]_leaf_$index"]
    $leaf_net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
    $leaf setPlacementStatus PLACED
    incr index
    incr leaves
  }
}
utl::info FLW 9135 "Clock tree: $leaves gate leaf buffers, $direct gates drive their flops directly."

# CLOCK GATE SIZE
# A gate whose group is too small for a buffer drives its flops itself, over up to
# TOP_GATE_REGION um of wire. ICGx1 then takes 100 ps and more, so every gate is sized up.
set gate_master [[ord::get_db] findMaster $::env(TOP_GATE_CELL)]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
  }
}

