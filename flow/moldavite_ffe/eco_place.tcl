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

# CELLS OFF THE ROWS
# The repairs place a buffer between its pins, which on a net from a tile or SRAM
# region can fall inside a macro or its halo, where no row is within the legalizer's
# reach. Such a cell starts at the cell that drives it, or at its first placed load.
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [$row getBBox]
}
foreach name [dict keys $created] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set off_rows 1
  foreach box $row_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set off_rows 0
      break
    }
  }
  if {!$off_rows} {
    continue
  }
  set anchor ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock] && ![dict exists $created [$cell getName]]
          && ($anchor eq "" || [$other isOutputSignal])} {
        set anchor $cell
      }
    }
  }
  if {$anchor eq ""} {
    error "ECO place: $name lies off the rows and has no placed cell beside it"
  }
  $inst setLocation {*}[$anchor getLocation]
  puts "ECO place: $name moved from off the rows to [$anchor getName]"
}

# ROOM
# Fillers within a few microns of each new cell are taken out, and the new cells are
# legalized with every other cell locked. Beside the SRAMs' pins that left no site for
# four hold buffers, so the room is doubled, up to three times, until every new cell
# finds a site.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {10 * $dbu}]
set fillers {}
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set reach_x [expr {(4 << $attempt) * $dbu}]
  set reach_y [expr {int((1.2 * (1 << $attempt)) * $dbu)}]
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
  puts "ECO place: [llength $fillers] fillers taken out within [expr {4 << $attempt}] um"

  set saved {}
  foreach inst [$block getInsts] {
    if {![dict exists $created [$inst getName]]} {
      lappend saved $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach {inst status} $saved {
    $inst setPlacementStatus $status
  }
  if {!$failed} {
    break
  }
  puts "ECO place: $message"
}
if {$failed} {
  error "ECO place: no legal site for every new cell"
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
