source [file join [file dirname [info script]] clock_balance.tcl]

# FUNCTION MODE
# Hold on the shift paths was repaired after the tree, with scan_en free. From global
# route on, the flow times function mode as signed off, with scan_en held low. Left
# free, scan_en would be timed into the SE pins of the cfg_clk flops under the
# one-period bound of the crossings, which no mode has.
set_case_analysis 0 [get_ports scan_en]

# CLOCK NETS WITHOUT NON-DEFAULT RULES
# The tree builder gives 364 clock nets a non-default rule (double spacing). With those,
# the installed global router's incremental update after repair_timing stopped a clean
# rebuild of the top with
#   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (159, 154) usage=65534 limit=3300
# a usage counter that went below zero: the router refunds an NDR net's rip-up with a
# different cost from the one it charged (a known fault of its 2D NDR accounting). The
# rules are therefore taken off before the first global route, and the clock nets are
# routed at the default width and spacing, as every other net.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Global route: non-default rule taken off $ndr_nets clock nets"

# CLOCK BALANCE ON ROUTED CLOCK WIRES
# The tree was balanced on the M5 estimate of its wires. Routed, the groups moved apart
# by up to 85 ps, so they are balanced again on a trial global route, before the flow
# routes for good and repairs setup and hold.
proc route_and_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Routed, the whole tree is slower than its estimate, so the groups are balanced to
# their median arrival rather than to TOP_CLOCK_TARGET, and no group is moved to
# another leaf, which would move its routed wire. Against the fixed target the trial route of the tree
# with gate leaves read nearly every group late, and the balance dropped 443 delay
# buffers and spread the groups from 362 to 681 ps.
# The placement is legalized first, since insert_buffer places each new buffer through
# the detailed placer and stopped with a floating-point fault (in pointOffMacro) when
# the placer had not yet run in the session.
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
route_and_estimate
balance_clock clock_delay_grt 6 {detailed_placement {*}$::env(TOP_LEGALIZE_ARGS); route_and_estimate} \
  [median_arrival [ord::get_db_block]] 0

# SCAN ENABLE TREE AND SLEW MARGIN
# Function mode holds scan_en low, and repair_design skips a constant net, so the
# enable is repaired here with scan_en free, on the trial global route. Its tree then
# reaches the routed top already within the slew and capacitance limits. The flow sets
# its cell list only after this script, so it is set here first.
# Every net is repaired here to TOP_GRT_SLEW_MARGIN percent inside the slew and
# capacitance limits. Routed, the long nets across the tile columns came out slower
# than their global route said, and the top reached the ECO with 26 pins over the slew
# limit (moldavite_ffe-route-2); the margin covers part of that move in the flow itself.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
# Legalization keeps to the flow's displacement limit (TOP_LEGALIZE_ARGS), since a
# repeater of a net across a tile can land up to 34 um inside the tile's outline (half
# its width). With the placer's default limit (500 sites, 100 rows: 27 um) one such
# buffer, wire16203, failed with DPL-0036 in a clean rebuild.
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
route_and_estimate
report_check_types -max_slew -max_capacitance -violators

# PORT BUDGETS AGAINST THE BALANCED TREE
# The SDC that this stage loads was written after the tree, with each port budget
# counted from the register then nearest the mean clock arrival (-reference_pin). The
# balance above moves the groups again, and in the clean rebuild the flow's hold repair
# then met 1,900 input paths up to -64.8 ps (u_ingress/in_data[238]/D) against a
# reference pin that was no longer near the mean. The SDC is therefore read again here,
# so that the flow's repairs count from the mean of the balanced tree, as sign-off does.
# Redefining the clocks drops the old port delays. Function mode is kept, with scan_en
# held low.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_case_analysis 0 [get_ports scan_en]

# PORT NETS HELD DURING THE FLOW'S HOLD REPAIR
# The flow's own repair follows this script, on global-route parasitics. The input port
# nets are held there (port_nets.tcl) and freed again in POST_GLOBAL_ROUTE_TCL.
source [file join [file dirname [info script]] port_nets.tcl]
pin_port_nets
