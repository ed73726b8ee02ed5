# Picture of an ECO: the top's cells and macros, with the ECO's new cells and the nets
# that it routed highlighted. IMAGE_ODB is the ECO's final database, IMAGE_NETS the
# changed-net list that its finish writes, IMAGE_CELLS a file of the new cells' names.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

proc read_names {file} {
  set f [open $file]
  set names [split [string trim [read $f]] "\n"]
  close $f
  return $names
}

proc save_eco_image {} {
  global block
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set nets 0
  foreach name [read_names $::env(IMAGE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco image: no net $name" }
    gui::highlight_net $name 0
    incr nets
  }
  set cells 0
  set box {}
  foreach name [read_names $::env(IMAGE_CELLS)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco image: no cell $name" }
    gui::highlight_inst $name 1
    set b [$inst getBBox]
    lappend xs [$b xMin] [$b xMax]
    lappend ys [$b yMin] [$b yMax]
    incr cells
  }
  puts "eco image: $nets nets and $cells cells highlighted"
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
  # A second picture of where most new cells are (the 5th to 95th percentile of their
  # corners in x and y, with a 10 um border), with the cells and without other wires.
  set dbu [$block getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set lo [expr {int(0.05 * [llength $xs])}]
  set hi [expr {int(0.95 * [llength $xs])}]
  set area [list [expr {[lindex $xs $lo] / double($dbu) - 10}] [expr {[lindex $ys $lo] / double($dbu) - 10}] \
                 [expr {[lindex $xs $hi] / double($dbu) + 10}] [expr {[lindex $ys $hi] / double($dbu) + 10}]]
  puts "eco image: most new cells lie in [join [lmap v $area {format %.1f $v}] { }] um"
  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_ZOOM_FILE)
}

gui::show save_eco_image false
