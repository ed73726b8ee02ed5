# CLOCK LEAF BUFFERS
# The tree is built from BUFx12 only, but a leaf drives 10 to 15 flops, which a BUFx6f
# drives as fast for half the internal power. Leaves are swapped before the repairs
# below, so that hold is repaired against the tree as it stays.
# Each corner reads its own copy of a cell, and replace_cell takes one of them.
set leaf_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set leaf_buffers {}
foreach buffer [get_cells -filter "ref_name == BUFx12_ASAP7_75t_L"] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set drives_register 0
  set drives_buffer 0
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      set drives_register 1
    }
    if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      set drives_buffer 1
    }
  }
  if {$drives_register && !$drives_buffer} {
    replace_cell $buffer $leaf_cell
    lappend leaf_buffers [get_full_name $buffer]
  }
}
utl::info FLW 9130 "Clock leaves: [llength $leaf_buffers] BUFx12 swapped to BUFx6f."

# SETUP MARGIN AFTER THE TREE
# The T1 paths run through the digit-select input buffers, each with about 24 loads,
# and arrive 60 to 100 ps after the T2 paths. Repair after the tree aims at 130 ps of
# setup slack, about what the T2 paths have already, so that VT swaps and upsizing on
# the T1 paths bring the two stages level.
set ::env(SETUP_SLACK_MARGIN) 130
source [file join [file dirname [info script]] .. common post_cts.tcl]
unset ::env(SETUP_SLACK_MARGIN)

# POWER RECOVERY
# Most cells then have 130 to 250 ps of setup slack. Every logic cell with more than
# 150 ps goes to RVT, and AO21x2 and AO22x2 go to x1, all at once. Setup repair by VT
# swaps and upsizing alone then brings every path back to 80 ps, which left about 40 ps
# after routing in release-1, since routed slack came out 40 ps under the estimate here.
# Both stages end near the same slack, so the stage balance holds. Hold is repaired
# again, because the upsizing shortens some short paths too.
set recover_slack 150
set recover_margin 80
set lighter_cells {AO21x2 AO21x1 AO22x2 AO22x1}
set lighter {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([LR])$} $master -> function vt]} {
    continue
  }
  if {[regexp {^(SDF|DFF|ICG|TIE|CKINV|BUFx12)} $function] || [get_full_name $cell] in $leaf_buffers} {
    continue
  }
  set target [expr {[dict exists $lighter_cells $function] ? [dict get $lighter_cells $function] : $function}]
  if {$target eq $function && $vt eq "R"} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    continue
  }
  set slack [get_property $output slack_max]
  if {$slack ne "INF" && $slack > $recover_slack} {
    lappend lighter $cell ${target}_ASAP7_75t_R
  }
}

# Slacks are read before any swap, since each read after one would time the design anew.
foreach {cell target} $lighter {
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
}
utl::info FLW 9131 "Power recovery: [expr {[llength $lighter] / 2}] cells with over $recover_slack ps of setup slack made lighter."
estimate_parasitics -placement

repair_timing -setup -setup_margin $recover_margin -sequence vt_swap,sizeup -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
