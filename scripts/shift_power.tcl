source [file join [file dirname [info script]] power_cells.tcl]

foreach name {SHIFT_LIBS SHIFT_ODB SHIFT_SPEF SHIFT_SDC SHIFT_VCD SHIFT_SCOPES SHIFT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set out $::env(SHIFT_OUT)

# DESIGN AND PARASITICS
foreach lib $::env(SHIFT_LIBS) { read_liberty $lib }
read_db $::env(SHIFT_ODB)

# The SPEF is read with its own divider, since sign-off's extraction writes '|'.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SHIFT_SPEF)] 1]
read_spef $::env(SHIFT_SPEF)
sta::set_path_divider /
read_sdc $::env(SHIFT_SDC)

# POWER BY SCOPE
# A hardened block is read once and annotated from each of its instances in the VCD in
# turn, so every scope gets its own table.
foreach scope $::env(SHIFT_SCOPES) {
  set tag [lindex [split $scope /] end]
  read_vcd -scope $scope $::env(SHIFT_VCD)

  sta::redirect_file_begin $out/$tag.annotation
  report_activity_annotation
  sta::redirect_file_end
  sta::redirect_file_begin $out/$tag.power
  report_power -digits 6
  sta::redirect_file_end

  set table [open $out/$tag.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
  puts "SCOPE DONE $scope"
}
write_power_cells $out/cells.tsv
puts "SHIFT POWER WRITTEN"
