# CELL FACTS
# A cell is on the clock network when one of its inputs is, as the SDC's clocks reach
# it. Registers come from the timer, so clock gates are not among them. With a prefix,
# each name is written as an instance inside that path.
proc write_power_cells {path {prefix ""}} {
  set registers [dict create]
  foreach inst [all_registers] { dict set registers [get_full_name $inst] 1 }

  set table [open $path w]
  puts $table "instance\tmaster\tmaster_type\tregister\tclock\tbuffer"
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set clock 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set clock 1
        break
      }
    }
    set buffer 0
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set buffer 1
    }
    puts $table [join [list $prefix[string map {\\ {}} $name] [$master getName] [$master getType] \
      [dict exists $registers $name] $clock $buffer] \t]
  }
  close $table
}

# STANDALONE RUN
if {[info exists ::env(POWER_CELLS)] && [info exists ::env(POWER_ODB)]} {
  foreach name {POWER_LIBS POWER_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "Error: $name is not set"
      exit 1
    }
  }
  foreach lib $::env(POWER_LIBS) { read_liberty $lib }
  read_db $::env(POWER_ODB)
  read_sdc $::env(POWER_SDC)
  write_power_cells $::env(POWER_CELLS)
  puts "CELLS WRITTEN"
}
