# ROUTE THE REPAIRED TOP
# The detailed router takes up every net of a routed block again, and on the routed top
# it read the old wires as obstacles (521,894 violations at 30% of its first pass). Every
# signal wire is therefore removed, and the block is routed again from its guides.
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO route: wires of $removed nets removed"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "ECO route: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
