# SETTING OF EVERY HOLD REPAIR AT THE TOP
# The tree stage, the corner hold and the ECO run their hold repair inside
# with_hold_repair; the flow's own repair at global route gets the same port nets held
# by global_route.tcl and global_route_post.tcl, but keeps the platform's cells.
source [file join [file dirname [info script]] port_nets.tcl]

# CELLS FOR HOLD REPAIR
# The platform's list of cells not to use bars every cell of fractional drive (*xp*),
# the delay cells HB1xp67 to HB4xp67 with them. The cells named in TOP_HOLD_CELLS are
# freed for the repair's own length only; the resizer then picks the one with the most
# delay for its area. With the delay cells named, the tree stage took 1,083 HB4xp67 in
# place of 2,420 BUFx2 (moldavite_ffe-hold-1) and the routed top held 4,625 hold cells
# against 7,292 (release-1.1d and release-1.1e); release-1.1d stopped on two slew
# misses after the ECO's reroute that were not at delay cells. Setup, slew and power
# repair keep the platform's list.
#
# INPUT PORT NETS
# Hold repair buffers the first net of a missed path, which on a path from an input
# port is the port's own net, and places the buffer at the port. Each input buffer of
# the top stands beside the flop that it feeds, up to 75 um inside the core, so a hold
# buffer at the port drives that whole wire: in release-1.1b two BUFx2 that the ECO put
# there left 344 and 324 ps of slew at the input buffers (limit 320 ps), and a weak
# HB4xp67 there broke the slew limit at global route, where repair_design resized it
# away and hold had to be repaired again. The port nets are therefore held during
# every hold repair (port_nets.tcl), and the buffers go behind each port's input
# buffer, beside the flop.
proc with_hold_repair {body} {
  set cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
  if {![llength $cells]} {
    error "with_hold_repair: no cell matches TOP_HOLD_CELLS ($::env(TOP_HOLD_CELLS))"
  }
  pin_port_nets
  unset_dont_use $cells
  set failed [catch {uplevel 1 $body} result options]
  # The platform's list is applied again as a whole, which bars the freed delay cells
  # again and leaves a freed cell that the list allows (BUFx2) allowed.
  set_dont_use $::env(DONT_USE_CELLS)
  free_port_nets
  return -options $options $result
}
