proc read_libraries {} {
    global platform tech_lef macros vts threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    set lib_dir $platform/lib/NLDM
    foreach vt $vts {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
}

proc read_constraints {{mode func}} {
    global platform
    read_sdc constraints/$mode.sdc
    source $platform/setRC.tcl
}

proc open_stage {name} {
    global build_dir
    read_libraries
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
