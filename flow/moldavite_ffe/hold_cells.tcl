# DELAY CELLS FOR HOLD REPAIR
# The platform's list of cells not to use bars every cell of fractional drive (*xp*),
# the delay cells HB1xp67 to HB4xp67 with them, so the resizer repaired hold with chains
# of BUFx2. Each hold repair of the top frees the delay cells named in TOP_HOLD_CELLS
# for its own length only; the resizer then picks the one with the most delay for its
# area. On release-1.1's tree-stage database, with the tree stage's own hold buffers
# taken out and hold repaired again at 5 ps, BUFx2 alone took 2,420 cells and the
# delay cells 1,083 HB4xp67 at the same worst slack (moldavite_ffe-hold-1). Setup,
# slew and power repair keep the platform's list.
proc with_hold_cells {body} {
  set cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
  if {![llength $cells]} {
    error "with_hold_cells: no cell matches TOP_HOLD_CELLS ($::env(TOP_HOLD_CELLS))"
  }
  unset_dont_use $cells
  set failed [catch {uplevel 1 $body} result options]
  set_dont_use $cells
  return -options $options $result
}
