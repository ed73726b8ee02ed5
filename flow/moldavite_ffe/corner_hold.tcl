source [file join [file dirname [info script]] .. common built_corner.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

# HOLD AT ONE CORNER
# Sign-off times each corner in a session of its own, where the port budgets count from
# the register nearest that corner's mean clock arrival. The delay buffers that balance
# the tree at SS shrink more at FF than the wires do, so at FF the groups spread further
# and the port reference moves. The flow's repair, with both corners in one session,
# missed hold by up to 24 ps there. Hold is repaired once more here at HOLD_CORNER alone,
# with global-route parasitics, before detailed routing.
set odb $::env(RESULTS_DIR)/5_1_grt.odb
open_built_corner $odb $::env(HOLD_CORNER) global_route
source $::env(FASTROUTE_TCL)

# Hold is repaired here with TOP_GRT_HOLD_MARGIN ps to spare. With 15 ps and the SRAMs'
# 30 ps uncertainty at FF, which would have spared the ECO's hold round, 3,688 endpoints
# lay below the margin (moldavite_ffe-power-1). A repair on global-route parasitics
# inserts about four buffers a minute at the top (296 in 70 minutes for 270 endpoints
# in the flow's own step, release-1.1), so the margin stays at 5 ps and the ECO repairs
# what routing leaves, on extracted wires.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
repair_timing_helper -hold
global_route -start_incremental
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
write_db $odb
