source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage 12_global_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Fill goes in ahead of detailed routing, so the router sees its rails.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
# The router's own options come from a hook that the run names; plain OpenROAD runs without them.
set route_options {}
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}
detailed_route -output_drc $build_dir/13_route_drc.rpt {*}$route_options -verbose 1

# ANTENNAS
check_antennas -report_file $build_dir/13_route_antenna.rpt

save_stage 13_route
