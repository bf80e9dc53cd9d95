# Options of the router's own, for the ECO stages on a routed database. Hold is repaired only at
# the ends that miss its margin, without the padding of ends just above it, and no cell moves for
# wire length. Detailed routing takes the layout's route options (route_hooks.tcl beside this file).
set eco_repair_options {-skip_cell_moves}
set eco_hold_options {-hold_missed_only}
source [file join [file dirname [info script]] route_hooks.tcl]
set eco_route_options $route_options
