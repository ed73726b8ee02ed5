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

if {$::env(BAD_KIND) eq "data"} {
  # MOVED DATA LOAD
  # Inside the restitch, the first data load of a chain flop moves onto the output of
  # another chain flop, as a buffer that fed both scan and data moved in release-1.1f
  proc ::scan_reorder_spoil {} {
    set block [ord::get_db_block]
    set load [lindex [dict keys $::scan_data_loads] 0]
    set flop [dict get $::scan_data_loads $load]
    set other {}
    dict for {name source} $::scan_data_loads {
      if {$source ne $flop} {
        set other $source
        break
      }
    }
    set iterm [$block findITerm $load]
    if {$iterm eq "NULL" || $other eq ""} {
      error "bad case: no data load to move"
    }
    $iterm disconnect
    $iterm connect [[[$block findInst $other] findITerm QN] getNet]
    puts "$load moved from $flop to $other"
  }
}

if {$::env(BAD_KIND) eq "none"} {
  puts "Unchanged database: the restitch must pass"
}

source [file join [file dirname [info script]] .. .. flow moldavite_ffe scan_reorder.tcl]
