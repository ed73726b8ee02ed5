source [file join [file dirname [info script]] .. .. flow common built_corner.tcl]
source [file join [file dirname [info script]] .. .. flow common scan_cells.tcl]

open_built_corner $::env(BAD_ODB) slow placement
set groups [scan_flops_by_clock]
set first [lindex [dict get $groups clk] 0]
set second [lindex [dict get $groups clk] 1]

if {$::env(BAD_KIND) eq "fork"} {
  # FORK
  # The second clk flop moved onto the SI net of the first, so that one chain forks
  # and another breaks
  set pin [$second findITerm SI]
  $pin disconnect
  $pin connect [[$first findITerm SI] getNet]
  puts "[$second getName]/SI moved to [[$pin getNet] getName]"
}

if {$::env(BAD_KIND) eq "clock"} {
  # MIXED CLOCKS
  # The SI nets of a clk flop and a cfg_clk flop swapped, so that each chain runs on
  # into the other's clock
  set other [lindex [dict get $groups cfg_clk] 0]
  set first_pin [$first findITerm SI]
  set other_pin [$other findITerm SI]
  set first_net [$first_pin getNet]
  set other_net [$other_pin getNet]
  $first_pin disconnect
  $other_pin disconnect
  $first_pin connect $other_net
  $other_pin connect $first_net
  puts "SI of [$first getName] and [$other getName] swapped"
}

source [file join [file dirname [info script]] .. .. flow moldavite_ffe scan_reorder.tcl]
