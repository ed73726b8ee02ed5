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
# SETUP: NEW LOADS OFF SLOW PATHS
# The patch's new cells load start nets, and on the routed patch the new sample side's
# loads on in_valid's branch (place9216) slowed the top's slowest path, to u_ram_0's
# input gates, by up to 23 ps (moldavite_ffe-eco-4). The resizer cannot rebuffer on
# this database: with the parasitics read from SPEF it builds its buffer trees from
# global routes, and those of the held nets are gone, which stopped it with RSZ-0074,
# also after a fresh global route of every net (moldavite_ffe-eco-5). Each start net on
# a path under ECO_PATCH_SETUP_MARGIN that drives new cells of the patch therefore
# hands those loads to one new buffer (ECO_ISOLATE_CELL) at their centre, so that the
# slow path sees one input pin in place of them.
proc isolate_new_loads {block margin} {
  set created {}
  set stream [open [file join $::env(ECO_REPAIR_WORK) created.txt]]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      dict set created $name 1
    }
  }
  close $stream
  set master [[ord::get_db] findMaster $::env(ECO_ISOLATE_CELL)]
  if {$master eq "NULL"} {
    error "ECO repair: no cell $::env(ECO_ISOLATE_CELL)"
  }
  set prefix $::env(ECO_NAME_PREFIX)
  set done {}
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set sta_net [get_nets -of_objects $pin]
      if {$sta_net eq ""} {
        continue
      }
      set net [$block findNet [get_full_name $sta_net]]
      if {$net eq "NULL" || [dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      set new_loads {}
      set driver_new 0
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
          set driver_new [dict exists $created $inst_name]
        } elseif {[$iterm isInputSignal] && [dict exists $created $inst_name]} {
          lappend new_loads $iterm
        }
      }
      if {$driver_new || [llength $new_loads] == 0
          || [llength $new_loads] == [llength [$net getITerms]] - 1} {
        continue
      }
      incr count
      set index 1
      while {[$block findInst ${prefix}_iso_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_iso_$index]
      set output [odb::dbNet_create $block ${prefix}_iso_net_$index]
      set x 0
      set y 0
      foreach iterm $new_loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x / [llength $new_loads]}] [expr {$y / [llength $new_loads]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      puts "ECO repair: [llength $new_loads] new loads of [$net getName] behind [$buffer getName]"
    }
  }
  return $count
}

if {$slew_misses || $setup_misses || $hold_misses} {
  if {$slew_misses} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup_misses} {
    set isolated [isolate_new_loads $block $::env(ECO_PATCH_SETUP_MARGIN)]
    puts [format "ECO repair at %s: new loads of %d start nets isolated, setup WNS %.1f ps (new nets unrouted)" \
      $corner $isolated [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  if {$hold_misses} {
    if {$corner eq "fast"} {
      macro_hold_uncertainty $block
      port_hold_uncertainty $::env(ECO_PORT_HOLD_PORTS)
    }
    set hold_margin [select_hold_endpoints $::env(ECO_HOLD_SELECT) $::env(ECO_HOLD_MARGIN)]
    with_hold_repair {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose}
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
