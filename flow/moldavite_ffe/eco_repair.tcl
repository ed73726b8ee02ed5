source [file join [file dirname [info script]] .. common built_corner.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] macro_hold.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

# ROUTED ECO AT ONE CORNER
# The whole top is timed, not only the touched nets, because routing moves paths that
# the patch did not touch. Nets without wires are estimated from placement, and the
# parasitics extracted from the same database (eco_extract.tcl) replace the estimate on
# every routed net, as in the release's own ECO (eco.tcl).
set corner $::env(ECO_CORNER)
open_built_corner $::env(ECO_REPAIR_IN) $corner placement
read_spef $::env(ECO_REPAIR_SPEF)
set block [ord::get_db_block]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO repair at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
  $corner $setup_wns $hold_wns $slews $caps]
report_checks -path_delay min_max -group_path_count 3 -format end

# START CELLS STAY
# The repairs add buffers, and may swap a cell only for one of the same footprint, so
# that no cell of the database before this round moves or is removed.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
}

# REPAIR
# The release's ECO margins: setup and slew at SS with 30 ps and 30%, hold at FF at
# the endpoints under 5 ps, to 15 ps, with the SRAM and port hold uncertainties.
# Each repair runs only where this corner misses its own check: slew and capacitance
# at SS, setup at SS below ECO_PATCH_SETUP_MARGIN (the start's own worst slack in this
# session is +10.0 ps, so only paths that the ECO slowed fall under it), and hold at
# either corner.
set slew_misses [expr {$corner eq "slow" && ($slews > 0 || $caps > 0)}]
set setup_misses [expr {$corner eq "slow" && $setup_wns < $::env(ECO_PATCH_SETUP_MARGIN)}]
set hold_misses [expr {$hold_wns < 0}]
# After the route, read_spef makes the resizer build its buffer trees from global
# routes, and the route of the touched nets keeps guides only for the nets of its last
# round: a buffer on in_valid then stopped with RSZ-0074 in an incremental global
# route, and without one in GlobalRouter::getPinGridPositions (moldavite_ffe-eco-4).
# With ECO_REPAIR_GROUTE = 1 the session therefore first routes every net globally,
# which writes guides only (the wires stay; overflow is allowed, since the guides serve
# only the estimates of changed nets), and the repairs run inside an
# incremental global route, as in the release's own ECO (eco.tcl).
set groute [expr {[info exists ::env(ECO_REPAIR_GROUTE)] && $::env(ECO_REPAIR_GROUTE)}]
if {$slew_misses || $setup_misses || $hold_misses} {
  if {$groute} {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    global_route -start_incremental
  }
  if {$slew_misses} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $::env(ECO_PATCH_SETUP_MARGIN) -sequence buffer -match_cell_footprint -verbose
  }
  if {$hold_misses} {
    if {$corner eq "fast"} {
      macro_hold_uncertainty $block
      port_hold_uncertainty $::env(ECO_PORT_HOLD_PORTS)
    }
    set hold_margin [select_hold_endpoints $::env(ECO_HOLD_SELECT) $::env(ECO_HOLD_MARGIN)]
    with_hold_repair {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose}
  }
  if {$groute} {
    global_route -end_incremental
  }
}

# NEW CELLS
# The repairs place their buffers without regard to the fillers; eco_place.tcl then
# makes room and legalizes them, as for the patch.
set added {}
set removed [dict size $cells_before]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getWidth]]} {
    error "ECO repair: start cell $name moved or changed its width"
  } else {
    incr removed -1
  }
}
if {$removed > 0} {
  error "ECO repair: $removed cells removed"
}
puts "ECO repair at $corner: [llength $added] cells added"
set stream [open $::env(ECO_REPAIR_NEW) w]
puts -nonewline $stream [join $added "\n"]
close $stream
write_db $::env(ECO_REPAIR_OUT)
