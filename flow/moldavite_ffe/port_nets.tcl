# INPUT PORT NETS DURING HOLD REPAIR ON GLOBAL-ROUTE PARASITICS
# Hold repair walks a missed path from its start and buffers the first net whose loads
# miss. On a path from an input port that net is the port's own, and the resizer places
# the new buffer at the port, on the die edge, outside the rows. With global-route
# parasitics each such buffer then legalized the whole placement (about 35,000 cells,
# 25 s a buffer): the flow's hold repair at global route took 70 minutes for 270
# endpoints in release-1.1, and 25 s a buffer again in a trial on that run's database
# (moldavite_ffe-hold-1). Every input port of the top already drives one buffer inside
# the core, so during that repair the port nets are marked dont_touch, and the repair
# buffers the next net, behind the port's buffer: in the same trial, 101 buffers took
# 5 s. The mark is taken off again before the database is written.

# Marks each input signal port's net that drives only buffers and inverters. A port net
# with any other load stays free, so that no hold miss is left unrepairable.
proc pin_port_nets {} {
  set pinned {}
  set free 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
      if {$cell eq "NULL" || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
        set buffered 0
        break
      }
    }
    if {$buffered} {
      set_dont_touch [sta::find_net [$net getName]]
      lappend pinned [$net getName]
    } else {
      incr free
    }
  }
  set ::port_nets_pinned $pinned
  puts "Port nets: [llength $pinned] input port nets held during hold repair, $free left free"
}

proc free_port_nets {} {
  if {![info exists ::port_nets_pinned]} {
    error "free_port_nets: pin_port_nets has not run in this session"
  }
  foreach name $::port_nets_pinned {
    unset_dont_touch [sta::find_net $name]
  }
  puts "Port nets: [llength $::port_nets_pinned] input port nets free again"
  set ::port_nets_pinned {}
}
