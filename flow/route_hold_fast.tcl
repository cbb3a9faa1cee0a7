source flow/route_repair.tcl
