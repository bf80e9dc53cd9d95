source flow/settings.tcl
source flow/common.tcl

# The test modes are repaired in sessions of their own, one a mode, after the tree: their
# constraints can't be read over func's without leaving some of func's behind.
set mode $env(MODE)
set input $env(INPUT)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build_dir/$input.odb
read_constraints $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The collar select from u_mbist is constant in func and bist, so only here is its fan-out
# seen switching and buffered for slew.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# TIMING REPAIR
report_worst_slack -max
report_worst_slack -min
# Against shift's 10 ns clock, setup repair would size every cell down for area and undo the
# functional repair, so shift gets hold repair alone.
if {$mode ne "shift"} {
    repair_timing -setup -setup_margin $cts_setup_margin
}
repair_hold -hold_margin $hold_margin
report_vt_share

# LEGAL PLACEMENT
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min
save_stage 11_$mode
