# ROUTE THE REPAIRED TOP
# The detailed router takes up every net of a routed block again, and on the routed top
# it read the old wires as obstacles (521,894 violations at 30% of its first pass). A
# later trial with only the changed nets' wires removed (moldavite_ffe-clean-1) kept the
# others, but its first pass took 50 minutes on 6 threads and left 5,250 violations,
# where a full route takes about 75 minutes on 12. Every signal wire is therefore
# removed, and the block is routed again from its guides.
# When neither ECO round changed a net (each writes its count, eco.tcl), the router's
# own result is kept as it is, and only the fill goes back.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set changed 0
foreach corner {slow fast} {
  set file $::env(RESULTS_DIR)/5_route.changed_$corner
  if {![file exists $file]} {
    error "ECO route: no $file from the ECO round at $corner"
  }
  set stream [open $file]
  set count [string trim [read $stream]]
  close $stream
  if {![string is integer -strict $count]} {
    error "ECO route: $file holds no count"
  }
  incr changed $count
}
if {$changed == 0} {
  puts "ECO route: no net changed, the routed database is kept"
} else {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "ECO route: $changed nets changed; wires of $removed nets removed"

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
}
if {![design_is_routed]} {
  error "ECO route: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
