# Setup is judged at SS and hold at SS and FF. The SRAMs have one view, which serves both corners.
proc read_lefs {} {
    global platform tech_lef macros
    read_lef $tech_lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# The Liberty files of one corner: the cells of every threshold voltage, then the SRAMs' views.
proc liberty_files {corner} {
    global platform macros vts
    set lib_dir $platform/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt $vts {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc read_libraries {{corners slow}} {
    global threads
    set_thread_count $threads
    read_lefs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [liberty_files $corner] {
            read_liberty {*}$flag $file
        }
    }
}

proc read_constraints {{mode func}} {
    global platform clock_wire_layer extra_constraints
    read_sdc constraints/$mode.sdc
    foreach file $extra_constraints {
        read_sdc $file
    }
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
        repair_hold -hold_margin $hold_margin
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

# Hold repair with the stems of hold_free_inputs kept from it; the arguments are repair_timing's.
proc repair_hold {args} {
    mark_input_stems 1
    repair_timing -hold {*}$args
    mark_input_stems 0
}

# Late rising clock arrival at a pin, derates included; a pin that no clock reaches is an error.
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return $value
}

# POST-ROUTE ECO
# Master and location of every cell, by name.
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Legal placement after an ECO's repairs with the cells of the snapshot locked, so that only new
# cells move, and resized ones too unless lock_resized is set.
proc legalize_new_cells {before {lock_resized 0}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && ($lock_resized
            || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The cells added (by master), resized, moved and removed since the snapshot, as one ECO line.
proc report_cell_changes {before label} {
    set block [ord::get_db_block]
    set added {}
    set resized 0
    set moved 0
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            dict incr added $master
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne $master} {
            incr resized
        } elseif {[lrange $old 1 2] ne [$inst getLocation]} {
            incr moved
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts "ECO $label: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $resized resized, $moved moved, $removed removed"
    foreach master [lsort [dict keys $added]] {
        puts [format "ECO added %5d %s" [dict get $added $master] $master]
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
