# INPUT TRANSITION LIMIT OF A BLOCK'S TIMING VIEW
# write_timing_model gives each input's setup and hold as one figure, found with an
# ideal edge at the port, so the view does not follow the transition that the parent
# level drives into the pin. The parent then saw no limit at the pin either: in the
# routed top (moldavite_ffe-route-2), u_tile_1/scan_in[1] was reached through 265 um of
# unbuffered wire at a 620 ps transition; in flat timing, which alone showed it, the wire
# took 205.9 ps and the tile's input buffer 130.1 ps. Each input of the view therefore carries max_transition, so that the parent's
# design repair keeps the pins within the range where the view holds, and sign-off
# checks it there. By the SS Liberty table of BUFx2_ASAP7_75t_R (the tile's input
# buffer) at 2.9 fF, an input edge of 100 ps makes that cell about 26 ps slower than a
# sharp one (5 ps), against about 37 ps at 160 ps and 100 ps or more at 620 ps. The
# difference stays for flat timing to measure.
set ::view_input_max_transition_ps 100

# Adds the limit to every input pin and bus of a Liberty file written in ps.
proc limit_view_inputs {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib_file is not in ps"
  }
  set count 0
  set lines {}
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
      lappend lines "${indent}max_transition : $::view_input_max_transition_ps;"
      incr count
    }
  }
  if {$count == 0} {
    error "$lib_file has no input pin"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "View: max_transition $::view_input_max_transition_ps ps on $count input pins and buses of $lib_file"
}
