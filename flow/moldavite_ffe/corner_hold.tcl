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
# lay below the margin (moldavite_ffe-power-1), so the margin stays at 5 ps and the ECO
# repairs what routing leaves, on extracted wires. The input port nets are held during
# the repair (port_nets.tcl): buffered at the port, each repair legalized the whole
# placement, and this step took 123 s for 5 buffers on release-1.1's database; held, 5 s
# (moldavite_ffe-hold-1).
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
source [file join [file dirname [info script]] hold_repair.tcl]
with_hold_repair {repair_timing_helper -hold}
global_route -start_incremental
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
write_db $odb
