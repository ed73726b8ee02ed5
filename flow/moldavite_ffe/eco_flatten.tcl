# FLAT RESYNTHESIZED NETLIST
# The ECO compares registers by their full names, so the resynthesized top is
# flattened here with the cells and macros as black boxes.
foreach lib [split $::env(ECO_LIBS)] {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(ECO_SYNTH_NETLIST)
yosys hierarchy -check -top moldavite_ffe
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys opt_clean
yosys write_json $::env(ECO_NEW_JSON)
