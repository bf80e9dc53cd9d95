source flow/settings.tcl
source flow/common.tcl

# Post-route ECO on the routed database, one session a mode, since the test modes' constraints
# can't be read over func's. Each repair session reads the parasitics that a session of its own
# extracted from the same database: extraction drops the router's patches from the database in
# memory, so it never runs in a session that saves. Every repair is taken only where the
# extracted timing misses its margin, and new or changed nets are routed incrementally.
set mode $env(MODE)
set input $env(INPUT)
set output $env(OUTPUT)
set modes [expr {$mode eq "main" ? {func bist} : [list $mode]}]
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build_dir/$input.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

if {$env(STEP) eq "extract"} {
    read_constraints [lindex $modes 0]
    read_extracted_parasitics $build_dir/$input.spef
    exit
}

# REPORTS
proc eco_report {label} {
    global modes
    foreach mode $modes {
        read_constraints $mode
        foreach corner {slow fast} {
            puts [format "ECO %-6s %-7s %-4s setup %8.1f ps  hold %7.1f ps  hold tns %8.1f ps" $label $mode $corner \
                [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
                [total_negative_slack -min -corner $corner]]
        }
        puts [format "ECO %-6s %-7s slew %d  capacitance %d  fanout %d violations" $label $mode \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    }
}

read_spef $build_dir/$input.spef
eco_report before

# REPAIRS
# Fill comes out so that new and resized cells find room. Setup is repaired only where it misses,
# and hold wherever it is short of eco_hold_margin. A session sees its own mode only, so a hold
# buffer added in shift can cost func setup unseen (7 ps on release 1.0's worst func path, in the
# flow's reading). eco/unrepairable/repair.tcl loads every mode at once for that reason.
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
foreach mode $modes {
    read_constraints $mode
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
        repair_design -slew_margin 0 -cap_margin 0
    }
    if {$mode ne "shift" && [worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {[worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
}
read_constraints [lindex $modes 0]

# LEGAL PLACEMENT
# Cells that the repairs left alone are locked, so only new and resized cells move and the
# routing round them stays.
legalize_new_cells $before
report_cell_changes $before changes

# ROUTING
filler_placement $fill_cells
global_connect
global_route -end_incremental
set route_options {}
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}
detailed_route -output_drc $build_dir/${output}_drc.rpt {*}$route_options -verbose 1
check_antennas -report_file $build_dir/${output}_antenna.rpt
report_vt_share

save_stage $output

# HAND-OFF DATABASE
# The last session writes the layout that sign-off and the views read, before any extraction.
if {[info exists env(FINAL)]} {
    set layout_dir $env(LAYOUT_DIR)
    file mkdir $layout_dir
    write_db $layout_dir/final.odb
    write_def $layout_dir/final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
}
