# PLACE THE NEW CELLS
# Every start cell is locked while the legalizer moves the new ones, and keeps its
# status afterwards. The filler cells that the patch took out go back where no new cell
# stands, and only the gaps left beside new cells get new fillers.
read_db $::env(ECO_PATCH_ODB)
set block [ord::get_db_block]
set work $::env(ECO_WORK)

set stream [open $work/created.txt]
set created [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set created $name 1
}
close $stream

set saved {}
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]]} {
    lappend saved $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $saved {
  $inst setPlacementStatus $status
}

# FILLERS
set rows [dict create]
foreach name [dict keys $created] {
  set box [[$block findInst $name] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set stream [open $work/fillers.txt]
set restored 0
set gap_fillers 0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set spans {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        lappend spans $span
      }
    }
  }
  if {$spans eq {}} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }

  # Sites of a covered filler that no new cell takes get one-site fillers.
  set site_master [[ord::get_db] findMaster [regsub {^FILLER_} $master_name FILLERxp5_]]
  set site [$site_master getWidth]
  for {set position $x} {$position < $x + $width} {incr position $site} {
    set free 1
    foreach span $spans {
      if {$position < [lindex $span 1] && $position + $site > [lindex $span 0]} {
        set free 0
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $site_master ${name}_$position]
      $inst setOrient $orient
      $inst setLocation $position $y
      $inst setPlacementStatus PLACED
      incr gap_fillers
    }
  }
}
close $stream
puts "ECO place: $restored fillers put back, $gap_fillers one-site fillers in the gaps beside new cells"
global_connect
check_placement -verbose
write_db $::env(ECO_PLACE_ODB)
