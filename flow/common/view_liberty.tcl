source [file join [file dirname [info script]] .. common built_corner.tcl]
source [file join [file dirname [info script]] .. common view_limits.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

# The SDC is read with set_driving_cell turned off, since write_timing_model would
# count the driving cell's delay into every arc. One corner is loaded, so the
# model's clock-to-output is that corner's own.
rename set_driving_cell {}
proc set_driving_cell {args} {}
open_built_corner $::env(VIEW_ODB) $corner $views/$name.spef

write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
limit_view_inputs $views/${name}_$corner.lib
