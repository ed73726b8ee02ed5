source [file join [file dirname [info script]] .. common built_corner.tcl]

# Hand-off views of one level, named after the design: SPEF, netlist, abstract and SDC.
set odb $::env(VIEW_ODB)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views
open_built_corner $odb slow

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner is the same
# extraction. It is written once under each corner's name as well, as integrators
# expect one file a corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$name.spef
foreach corner {slow typical fast} {
  file copy -force $views/$name.spef $views/${name}_$corner.spef
}

# NETLIST, ABSTRACT AND CONSTRAINTS
# Taps, fill and decap cells have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal && [$master getType] ne "BLOCK"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$name.v
write_verilog $views/${name}_physical.v
write_abstract_lef -bloat_occupied_layers $views/$name.lef
write_sdc -digits 3 $views/$name.sdc

# CONSTRAINTS BY MODE
foreach sdc $::env(FLOW_MODE_SDCS) {
  read_sdc $sdc
  write_sdc -digits 3 $views/${name}_[file rootname [file tail $sdc]].sdc
}
