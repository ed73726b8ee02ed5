# Reads the routed top and every tile copy into one flat session at one corner: both
# final netlists, linked at the top, with the top's SPEF and the tile's SPEF read once
# for each copy under its instance path. The tile's own Liberty view is left out, so
# that the tile is timed through its netlist. With parasitics 0 the netlists and the
# constraints alone are read.
proc read_flat_design {{parasitics 1}} {
  foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
      $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  foreach library $::env(FLAT_LIBS) {
    if {![string match *ffe_tile* [file tail $library]]} {
      read_liberty $library
    }
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design moldavite_ffe

  set tiles [get_cells -filter "ref_name == ffe_tile" *]
  if {[llength $tiles] != 8} {
    error "expected 8 ffe_tile copies, found [llength $tiles]"
  }

  # Function mode as signed off, with the tree built
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)

  if {!$parasitics} {
    return $tiles
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }

  # Every net with a load must carry parasitics. Drivers with no load (dummy clock
  # loads, spare ties, ignored inputs) have none in either SPEF.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no count of unannotated drivers in: $report"
  }
  set names {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $listed + $partial} {
    error "[llength $names] names for $listed unannotated and $partial partially annotated drivers"
  }
  set loaded {}
  foreach name $names {
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
      lappend loaded $name
    }
  }
  puts "Parasitics: [llength $names] drivers without them, [llength $loaded] of these with loads"
  if {[llength $loaded]} {
    puts [join [lrange $loaded 0 19] "\n"]
    error "[llength $loaded] drivers with loads have no parasitics"
  }
  return $tiles
}
