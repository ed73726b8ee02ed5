# After the flow's repairs at global route: the input port nets, held during its hold
# repair (port_nets.tcl, marked in global_route.tcl), are freed before the database is
# written, so that detailed routing and the ECO may buffer them.
free_port_nets
