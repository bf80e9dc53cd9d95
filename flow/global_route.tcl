source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage 11_shift {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# GLOBAL ROUTE
# Overflow stops the stage here, before any time goes into detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/12_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Repairs in func and bist, as after the tree; the routes of every changed net are redone. The
# test modes were repaired after the tree and are left to sign-off here.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_main_modes 0 $route_hold_margin
detailed_placement
global_route -end_incremental
report_vt_share

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this finds nothing there; it stays for
# kits that do.
repair_antennas -ratio_margin 10

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
save_stage 12_global_route
