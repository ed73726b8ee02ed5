if {![file exists $::env(VT_ODB)]} {
  error "VT share: no database $::env(VT_ODB)"
}
read_db $::env(VT_ODB)
set limit [expr {[info exists ::env(VT_SLVT_LIMIT_PCT)] ? $::env(VT_SLVT_LIMIT_PCT) : 25}]

# CELLS BY THRESHOLD VOLTAGE
# Taps, fill and decap cells have no signal pin and are not counted. Macros (the tiles
# and SRAMs at the top) are counted apart, since each tile is judged on its own.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set unknown {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  error "VT share: no standard cells in $::env(VT_ODB)"
}
puts "$macros macros not counted"
dict for {flavour count} $counts {
  puts [format "%-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# VERDICT
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {[llength $unknown]} {
  error "VT share FAIL: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}
if {$share > $limit} {
  error [format "VT share FAIL: SLVT %.1f%% of %d cells, limit %s%%" $share $total $limit]
}
puts [format "VT share PASS: SLVT %.1f%% of %d cells, limit %s%%" $share $total $limit]
