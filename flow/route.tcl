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
detailed_route -output_drc $build_dir/13_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# ANTENNAS
check_antennas -report_file $build_dir/13_route_antenna.rpt

save_stage 13_route

# HAND-OFF DATABASE
# Written before any extraction, which would drop the router's patches.
set layout_dir $env(LAYOUT_DIR)
file mkdir $layout_dir
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
