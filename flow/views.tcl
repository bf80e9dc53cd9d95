source flow/settings.tcl
source flow/common.tcl

# One session for each corner's timing model and parasitics, since a model written with several
# corners loaded takes the slow clock-to-output at every corner, and one session for each mode's
# constraints.
set kind $env(VIEW)
set corner $env(CORNER)
set view_dir $env(VIEW_DIR)
set layout_dir $env(LAYOUT_DIR)
file mkdir $view_dir

# DESIGN
read_libraries $corner
read_db $layout_dir/final.odb
set ::clock_tree_built 1

switch $kind {
    model {
        # Timing model and parasitics of one corner, in the functional mode.
        set ::block_views 1
        read_constraints func
        read_extracted_parasitics $view_dir/corby_ra_$corner.spef
        write_timing_model -library_name corby_ra_$corner $view_dir/corby_ra_$corner.lib
    }
    constraints {
        # The constraints of one mode as the timer holds them, clocks propagated.
        set mode $env(MODE)
        read_constraints $mode
        write_sdc $view_dir/corby_ra_$mode.sdc
    }
    abstract {
        write_abstract_lef $view_dir/corby_ra.lef
        write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $view_dir/corby_ra.v
    }
}
