# PLACE THE NEW CELLS
# Every other cell is locked while the legalizer moves the new ones, and keeps its
# status afterwards. The fillers around the new cells are taken out first and go back
# where no new cell stands, and only the gaps left beside new cells get new fillers.
read_db $::env(ECO_PLACE_IN)
set block [ord::get_db_block]

set stream [open $::env(ECO_PLACE_NEW)]
set created [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name ne ""} {
    dict set created $name 1
  }
}
close $stream
puts "ECO place: [dict size $created] new cells"

# ROOM
# Fillers within a few microns of each new cell are taken out.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {4 * $dbu}]
set reach_y [expr {int(1.2 * $dbu)}]
set bucket [expr {10 * $dbu}]
set windows [dict create]
foreach name [dict keys $created] {
  lassign [[$block findInst $name] getLocation] x y
  set window [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
  for {set bx [expr {[lindex $window 0] / $bucket}]} {$bx <= [lindex $window 2] / $bucket} {incr bx} {
    for {set by [expr {[lindex $window 1] / $bucket}]} {$by <= [lindex $window 3] / $bucket} {incr by} {
      dict lappend windows "$bx,$by" $window
    }
  }
}
set fillers {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
  if {![dict exists $windows $key]} {
    continue
  }
  foreach window [dict get $windows $key] {
    if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2]
        && [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "ECO place: [llength $fillers] fillers taken out around them"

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
set restored 0
set gap_fillers 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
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
puts "ECO place: $restored fillers put back, $gap_fillers one-site fillers in the gaps beside new cells"
global_connect
check_placement -verbose
write_db $::env(ECO_PLACE_OUT)
