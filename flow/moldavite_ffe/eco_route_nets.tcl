# NETS TO ROUTE
read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]
set stream [open $::env(ECO_ROUTE_NETS)]
set names [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
close $stream
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name in $::env(ECO_ROUTE_ODB)"
  }
  if {[$net isSpecial]} {
    error "ECO route: $name is a special net"
  }
  dict set nets $name $net
}
if {[dict size $nets] == 0} {
  error "ECO route: $::env(ECO_ROUTE_NETS) names no net"
}

# HELD WIRES OVER THE CHANGED CELLS
# A held net is routed again where its wire overlaps a shape of a cell on a listed
# net. On the release 1.1 top, held M2 wires across the M2 pins and obstructions of
# new SDFHx1 cells stayed as 24 shorts from the 4th to the 12th pass.
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set xl [$box xMin]
  set yl [$box yMin]
  set xh [$box xMax]
  set yh [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]] }
    MX { return [list [expr {$x + $xl}] [expr {$y + $height - $yh}] [expr {$x + $xh}] [expr {$y + $height - $yl}]] }
    MY { return [list [expr {$x + $width - $xh}] [expr {$y + $yl}] [expr {$x + $width - $xl}] [expr {$y + $yh}]] }
    R180 { return [list [expr {$x + $width - $xh}] [expr {$y + $height - $yh}] [expr {$x + $width - $xl}] [expr {$y + $height - $yl}]] }
  }
  error "ECO route: orientation [$inst getOrient] of [$inst getName]"
}

set instances {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    dict set instances [[$iterm getInst] getName] [$iterm getInst]
  }
}
set bin 5000
set grid {}
dict for {name inst} $instances {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lassign [placed_box $inst $box] xl yl xh yh
    for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
      for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
        dict lappend grid $i,$j [list [$layer getName] $xl $yl $xh $yh $name]
      }
    }
  }
}

set crossed {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set own {}
  foreach iterm [$net getITerms] {
    dict set own [[$iterm getInst] getName] 1
  }
  $path_iterator begin [$net getWire]
  set hit 0
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {!$hit && [$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set xl [$shape xMin]
      set yl [$shape yMin]
      set xh [$shape xMax]
      set yh [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      for {set i [expr {$xl / $bin}]} {!$hit && $i <= $xh / $bin} {incr i} {
        for {set j [expr {$yl / $bin}]} {!$hit && $j <= $yh / $bin} {incr j} {
          if {![dict exists $grid $i,$j]} {
            continue
          }
          foreach cell_shape [dict get $grid $i,$j] {
            lassign $cell_shape layer bxl byl bxh byh inst
            if {$layer in $layers && ![dict exists $own $inst]
                && $xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    dict set crossed [$net getName] $net
  }
}
puts "ECO route: [dict size $crossed] held nets cross a cell of a listed net and are routed again"
set nets [dict merge $nets $crossed]

# OLD WIRES AND GUIDES
# The detailed router assigns tracks to every net that has guides and adds the result
# to its wires, routed or not, and the database keeps the guides of the last global
# route for every net. Held nets therefore lose their guides and keep their wires, so
# that the router takes them as routed and works only on the listed nets.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $nets [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    $net clearGuides
    incr held
  }
}
puts "ECO route: [dict size $nets] nets to route, $held nets held"

# GLOBAL ROUTE OF THE LISTED NETS
source $::env(FASTROUTE_TCL)
dict for {name net} $nets {
  grt::add_net_to_route $net
}
global_route -verbose

# DETAILED ROUTE
# Shorts between listed and held nets near old pins did not mend in the later passes
# on the release 1.1 top (6 on M2 from the 18th to the 21st). A first round therefore
# stops after five passes, and the nets of the remaining violations are listed in
# ECO_ROUTE_AGAIN for a further round in a new session: a third global route in one
# session stopped with GRT-0226 and an assertion in FastRoute.
set_thread_count $::env(NUM_CORES)
set report $::env(REPORTS_DIR)/$::env(ECO_ROUTE_STEM)_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_PASSES) \
  -verbose 1 -drc_report_iter_step 1
set violations [drt::detailed_route_num_drvs]

set unrouted {}
dict for {name net} $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "ECO route: [llength $unrouted] listed nets have no wire, first [lindex $unrouted 0]"
}

set again {}
if {$violations > 0} {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set again [$net getName] 1
        }
      }
    }
  }
  close $stream
}
set stream [open $::env(ECO_ROUTE_AGAIN) w]
puts -nonewline $stream [join [dict keys $again] "\n"]
close $stream
puts "ECO route: [dict size $nets] nets routed, $violations violations left on [dict size $again] nets"
if {$violations > 0 && [dict size $again] == 0} {
  error "ECO route: $violations violations name no net, see $report"
}
if {$violations == 0 && ![design_is_routed]} {
  error "ECO route: nets left unrouted"
}
write_db $::env(ECO_ROUTE_OUT)
