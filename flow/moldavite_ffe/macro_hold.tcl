# SRAM HOLD UNCERTAINTY
# The SRAM's clock pins take ECO_MACRO_HOLD_UNCERTAINTY ps of hold uncertainty in place
# of the clock's own, so that hold at its inputs is repaired with that much more
# margin. Returns the worst hold slack at the SRAMs' inputs before and after.
proc macro_hold {insts} {
  set worst 1e9
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc macro_hold_uncertainty {block} {
  set macro_pins {}
  set macro_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ECO_MACRO_MASTER)} {
      lappend macro_insts [sta::find_instance [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK"} {
          lappend macro_pins [sta::find_pin [$iterm getName]]
        }
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    error "no clock pin on a $::env(ECO_MACRO_MASTER)"
  }
  set before [macro_hold $macro_insts]
  set_clock_uncertainty -hold $::env(ECO_MACRO_HOLD_UNCERTAINTY) $macro_pins
  puts [format "Hold uncertainty %s ps at %d SRAM clock pins, worst SRAM hold %.1f ps, was %.1f ps" \
    $::env(ECO_MACRO_HOLD_UNCERTAINTY) [llength $macro_pins] [macro_hold $macro_insts] $before]
}
