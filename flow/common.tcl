# Setup is judged at SS and hold at SS and FF. The SRAMs have one view, which serves both corners.
proc read_libraries {{corners slow}} {
    global platform tech_lef macros vts threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set lib_dir $platform/lib/NLDM
    foreach corner $corners {
        set flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set tag [dict get {slow SS fast FF} $corner]
        foreach vt $vts {
            read_liberty {*}$flag $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty {*}$flag $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$flag $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$flag $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $macros {
            read_liberty {*}$flag $lib_dir/$macro.lib
        }
    }
}

proc read_constraints {{mode func}} {
    global platform clock_wire_layer
    read_sdc constraints/$mode.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

proc open_stage {name {corners slow}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# The specification allows at most 28% of the cells in SLVT.
proc report_vt_share {} {
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
        incr all
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    puts [format "VT %d cells, %d SLVT (%.1f%%)" $all $slvt [expr {100.0 * $slvt / max($all, 1)}]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Setup and hold repair in func, then in bist, whose constraints differ only in the collar select's
# case value, so one can be read over the other. The session ends in func.
proc repair_main_modes {setup_margin hold_margin} {
    foreach mode {func bist} {
        read_constraints $mode
        repair_timing -setup -setup_margin $setup_margin
        mark_input_stems 1
        repair_timing -hold -hold_margin $hold_margin
        mark_input_stems 0
    }
    read_constraints func
}

# A hold buffer on an input's stem delays every branch, the deep ones too. During hold repair the
# nets from the ports named by hold_free_inputs through their input buffers are kept from it, so
# that the delay goes onto the short branches alone.
proc mark_input_stems {value} {
    global hold_free_inputs
    set block [ord::get_db_block]
    foreach pattern $hold_free_inputs {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set net [$bterm getNet]
            $net setDoNotTouch $value
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match input* [$inst getName]]} {
                    [[$inst findITerm Y] getNet] setDoNotTouch $value
                }
            }
        }
    }
}

# Extracted parasitics are written out and read back, because the timer then takes the loads and
# the port budgets as sign-off does; timed straight from extraction, slack read up to 100 ps apart.
proc read_extracted_parasitics {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
