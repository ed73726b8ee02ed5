proc corner_libraries {corner} {
  set names {slow SLOW_LIB_FILES typical TC_NLDM_LIB_FILES fast FAST_LIB_FILES}
  if {![dict exists $names $corner]} {
    error "no corner $corner, only [dict keys $names]"
  }
  # A level with macros lists its typical views with the cells
  if {$corner eq "typical" && [info exists ::env(TYPICAL_LIB_FILES)]} {
    return $::env(TYPICAL_LIB_FILES)
  }
  return $::env([dict get $names $corner])
}

# Opens a database with its clock tree at one corner, in function mode as signed off.
# Parasitics are estimated from placement or from the stored global route, extracted
# from the routed wires, or read from a SPEF file.
proc open_built_corner {odb corner {parasitics placement}} {
  foreach file [concat [list $odb] [expr {$parasitics in {placement global_route extracted} ? "" : $parasitics}]] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  source $::env(PLATFORM_TCL)
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $odb

  # Repairs keep to the cells that the flow allows
  if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # The port budgets count from the mean clock arrival, which needs the built tree.
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      if {![grt::have_routes]} {
        error "no global route in $odb"
      }
      estimate_parasitics -global_routing
    }
    extracted {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      set spef $::env(OBJECTS_DIR)/built_corner_$corner.spef
      write_spef $spef
      read_spef $spef
    }
    default {
      read_spef $parasitics
    }
  }
}
