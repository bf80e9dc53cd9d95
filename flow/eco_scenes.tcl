source flow/settings.tcl
source flow/common.tcl

# Post-route ECO with all four modes loaded as scenes at SS and FF, on the parasitics that a
# session of its own extracted from the routed database, so that a repair for one mode is judged
# in every other and none is taken below its margin. Setup is repaired where it misses, hold at
# the ends short of eco_hold_margin. Cells that the repairs leave alone keep their places.
# A caller that must keep every start cell's place and footprint sets eco_keep_footprints: repairs
# then add buffers and swap threshold voltages only.
if {![info exists eco_keep_footprints]} {
    set eco_keep_footprints 0
}
set footprint [expr {$eco_keep_footprints ? "-match_cell_footprint" : ""}]

set input $env(INPUT)
set output $env(OUTPUT)
set modes {func bist shift capture}
set ::clock_tree_built 1
set_thread_count $threads

# The router's own options come from a hook that the run names; plain OpenROAD runs without them.
set eco_repair_options {}
set eco_hold_options {}
set eco_route_options {}
if {[info exists env(ECO_HOOK)]} {
    source $env(ECO_HOOK)
}

# LIBRARIES AND SCENES
read_lefs
foreach corner {slow fast} {
    set libs($corner) [liberty_files $corner]
}
foreach file [lsort -unique [concat $libs(slow) $libs(fast)]] {
    read_liberty $file
}

read_db $build_dir/$input.odb
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    foreach file $extra_constraints {
        read_sdc -mode $mode $file
    }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef -name extracted $build_dir/$input.spef
foreach mode $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef extracted
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# REPORTS
proc scene_report {label} {
    foreach mode $::modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts [format "ECO %-6s %-7s %-4s setup %8.1f ps  hold %7.1f ps" $label $mode $corner \
                [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
    }
    puts [format "ECO %-6s slew %d  capacitance %d  fanout %d violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc worst {kind} {
    set value 1e9
    foreach mode $::modes {
        foreach corner {slow fast} {
            set value [expr {min($value, [worst_slack $kind -scene ${mode}_$corner])}]
        }
    }
    return $value
}

scene_report before

# REPAIRS
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin 0 -cap_margin 0 {*}$footprint
}
if {[worst -max] < 0} {
    repair_timing -setup -setup_margin 0 {*}$footprint -skip_buffer_removal -skip_gate_cloning {*}$eco_repair_options
}
if {[worst -min] < $eco_hold_margin} {
    repair_hold -hold_margin $eco_hold_margin {*}$footprint -skip_buffer_removal {*}$eco_repair_options {*}$eco_hold_options
}
scene_report after

# LEGAL PLACEMENT
# Only new cells move, and resized ones too unless the caller keeps footprints.
legalize_new_cells $before $eco_keep_footprints
report_cell_changes $before repair

# ROUTING
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/${output}_drc.rpt {*}$eco_route_options -verbose 1
check_antennas -report_file $build_dir/${output}_antenna.rpt
report_vt_share

save_stage $output

# HAND-OFF DATABASE
if {[info exists env(FINAL)]} {
    set layout_dir $env(LAYOUT_DIR)
    file mkdir $layout_dir
    write_db $layout_dir/final.odb
    write_def $layout_dir/final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
}
