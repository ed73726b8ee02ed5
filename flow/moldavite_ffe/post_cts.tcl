set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_balance.tcl]

# SRAM CLOCK PINS
# Each SRAM clock pin taken off before the tree (pre_cts.tcl) gets a buffer of its own
# beside the pin, fed from the nearest net of the tree of clk that reaches flops with no
# clock gate between.
set leaves [ungated_leaves $block]
if {![llength $leaves]} {
  error "no net of the tree of clk reaches flops ungated"
}

set ::tile_clock_buffer [[ord::get_db] findMaster $::env(TOP_TILE_CLOCK_BUFFER)]
proc add_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::tile_clock_buffer $name]
  $inst setLocation [expr {$x - [$::tile_clock_buffer getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set sram_buffer [add_buffer "[$inst getName]_clock" $x $y]
  $pin connect [[$sram_buffer findITerm Y] getNet]
  [$sram_buffer findITerm A] connect [lindex $best 0]
  utl::info FLW 9131 [format "Clock tree: %s/clk on %s, %.1f um from its driver." [$inst getName] \
    [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
}

# TILE CLOCK TREE
# The eight tile clock pins face each other in pairs across the spine. They are fed by
# their own tree from the clk pin: a trunk up the spine, then a buffer at the centre of
# each half, quarter and pair of pins, so that every pin sees the same wire and the
# same number of buffers.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ffe_tile"} {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend tile_pins [list $iterm $x $y]
  }
}

# Returns the buffer that drives one group of pins.
proc tile_branch {pins name} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set driver [add_buffer $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set net [[$driver findITerm Y] getNet]
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    return $driver
  }
  set sorted [lsort -integer -index [expr {$x1 - $x0 > $y1 - $y0 ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {0 1} {
    [[tile_branch $part $name$side] findITerm A] connect $net
  }
  return $driver
}

set top [tile_branch $tile_pins tile_clock_h]
lassign [$top getLocation] top_x top_y
set clock_net [$block findNet clk]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set step [expr {round($::env(TOP_TILE_TRUNK_STEP) * $dbu)}]
set stages [expr {max(1, int(ceil(abs($top_y - $pin_y) / double($step))))}]
set load [$top findITerm A]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set trunk [add_buffer tile_clock_trunk_$stage [expr {$pin_x + ($top_x - $pin_x) * $stage / $stages}] \
    [expr {$pin_y + ($top_y - $pin_y) * $stage / $stages}]]
  $load connect [[$trunk findITerm Y] getNet]
  set load [$trunk findITerm A]
}
$load connect $clock_net
utl::info FLW 9133 "Clock tree: [llength $tile_pins] tile clock pins on their own tree, $stages trunk buffers."

# LONG CLOCK NETS
# Every net of the builder's tree is split until its loads lie within
# TOP_CLOCK_NET_REACH um of its driver (clock_balance.tcl), before the balance.
split_clock_nets $::env(TOP_CLOCK_NET_REACH) $::env(TOP_TILE_CLOCK_BUFFER)

detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# BALANCE
# The tree builder balances each net on its own, so the flops behind the clock gates
# come out up to 200 ps apart. Every group of sinks, the tiles with their own clock
# path, is brought to TOP_CLOCK_TARGET ps (clock_balance.tcl). Global route does it
# again with routed clock wires.
balance_clock clock_delay_cts 12 {estimate_parasitics -placement}

detailed_placement
global_connect

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by placement before the tree existed, so most shift hops
# crossed between leaves and needed hold buffers. They are stitched again here, leaf
# by leaf, before any hold repair.
source [file join [file dirname [info script]] scan_reorder.tcl]

# SETUP IN FUNCTION MODE
# The flow's SDC leaves scan_en free, which times scan_en into every SE pin at 1 GHz.
# Setup is repaired first with scan_en held low, as signed off, and the enables of the
# gate copies, which now reach further, are repaired for slew. The shared step below
# then repairs hold with scan_en free.
unset ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
set ::env(FLOW_SCAN_EN_FREE) 1

# The shared step repairs setup, then hold, as every hold repair of the top
# (hold_repair.tcl).
source [file join [file dirname [info script]] hold_repair.tcl]
with_hold_repair {source [file join [file dirname [info script]] .. common post_cts.tcl]}
