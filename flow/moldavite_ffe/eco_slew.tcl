source [file join [file dirname [info script]] .. common built_corner.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

# SLEW AFTER THE REROUTE
# The reroute after the ECO removes every signal wire and routes the top again from its
# guides, and a net that the ECO had left alone can come out longer: in three of seven
# top runs a few pins then missed the 320 ps slew limit at SS by 1.5 to 43 ps
# (release-1.1b, release-1.1d, moldavite_ffe-power-2), on nets whose driver the ECO's
# SS round had passed. This step reads the rerouted top at SS with extracted wires
# and, only when a slew or capacitance limit is missed, repairs the design with
# ECO_SLEW_MEND_MARGIN percent of margin, legalizes the new and resized cells alone and
# routes the top again as eco_route.tcl does: every signal wire removed, and the
# guides, new ones only for the changed nets, routed again. Routing only the changed
# nets with the other wires kept read those wires as obstacles (487,038 violations at
# 20% of the first pass for 8 nets). A top that misses nothing is left as it is. Scan
# enable is left free, as in the ECO, so that its tree is seen. The make rule runs the
# step twice, so that a miss that the new route makes is mended once more.
# The parasitics are the extracted ones alone: with the placement estimate read first,
# as the ECO does on the router's own result, repair_design stopped on the rerouted top
# with EST-0104 (inconsistent parasitics state). New nets then take the wire load
# model (EST-0027).
set odb $::env(RESULTS_DIR)/5_route.odb
open_built_corner $odb slow extracted
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set block [ord::get_db_block]

unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "ECO slew: $slews slew and $caps capacitance violations at slow after the reroute"
if {$slews == 0 && $caps == 0} {
  puts "ECO slew: nothing missed, the rerouted top is kept"
  exit
}
report_check_types -max_slew -max_capacitance -violators -digits 1

# REPAIR
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The weakest repeaters stay out, as in the ECO's slew repair (eco.tcl)
set weak [get_lib_cells $::env(ECO_WEAK_REPEATERS)]
if {![llength $weak]} {
  error "ECO slew: no cell matches ECO_WEAK_REPEATERS ($::env(ECO_WEAK_REPEATERS))"
}
set_dont_use $weak
repair_design -slew_margin $::env(ECO_SLEW_MEND_MARGIN) -verbose
unset_dont_use $weak
set_dont_use $::env(DONT_USE_CELLS)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF CHANGED NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
if {[dict size $changed] == 0} {
  error "ECO slew: the repair changed no net, and the limits are still missed"
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO slew: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added,\
  [dict size $changed] nets changed"
global_route -end_incremental
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO slew: wires of $removed more nets removed"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_slew_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "ECO slew: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_slew_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $odb
puts "ECO slew: top routed again in $odb"
