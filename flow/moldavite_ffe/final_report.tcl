# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the grid analysis of the final report
# stops on the straps there (PSM-0021). They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NETS NAMED AFTER PORTS
# A net that bears a port's name without carrying that port is joined to the port in
# the written netlist, since Verilog has one name space for both. Such a net takes the
# name of its driver's pin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has a port's name and no driver"
  }
  regsub -all {[^A-Za-z0-9_]} "[[$driver getInst] getName]_[[$driver getMTerm] getName]" _ name
  if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
    error "net [$net getName] cannot take the name $name"
  }
  utl::info FLW 9140 "Net [$bterm getName] renamed $name, since it does not carry that port."
}
