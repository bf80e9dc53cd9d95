set analyzers $env(ANALYZERS)
set out_dir $env(SYNTH_DIR)
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# SOURCES
# design.json lists the RTL in build order; the first "files" key is the design's, the bench's comes later.
if {[info exists env(SYNTH_SOURCES)] && $env(SYNTH_SOURCES) ne ""} {
    set sources $env(SYNTH_SOURCES)
} elseif {[file exists design.json]} {
    set channel [open design.json]
    set text [read $channel]
    close $channel
    regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted
    set sources [regexp -all -inline {[^"\s,]+\.s?v} $quoted]
} else {
    set sources [lsort [glob rtl/*.v]]
}

# LIBRARIES
# Slow corner only. All three thresholds are offered, and the SLVT share is held below 28% at the end.
set_thread_count $threads
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64} {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, SDF* are placed later by the scan swap, and the platform bars the
# fractional drives (*xp*, *x1p*) to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# DESIGN RULES
# Registers keep their RTL names and polarity so that the equivalence check and the scan swap find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top corby_ra -parameter ANALYZERS=$analyzers -undefined fixed {*}$sources
link_design corby_ra

# Instantiated clock gates stay, including any that a parameter leaves always enabled.
set_dont_touch [get_cells -hierarchical -quiet *u_icg*]

# The reset bypass muxes are kit cells kept as written, so that no consensus term passes the raw reset.
set_dont_touch [get_cells -hierarchical -quiet *u_bypass*]

# The design revision's tie cells stay as written, the unused one of each pair too, so that a
# change of metal alone can move a bit's net from one to the other.
set_dont_touch [get_cells -hierarchical -quiet *u_revision*]

# CONSTRAINTS
# The functional mode sets the clocks for mapping.
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/func.sdc

# MAPPING
synthesize -stages $out_dir/stages -words $out_dir/words.v

# RESULTS
write_netlist $out_dir/corby_ra.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# THRESHOLD MIX
set channel [open $out_dir/cells.rpt]
set all 0
set slvt 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
        incr all $count
        if {$vt eq "SL"} {
            incr slvt $count
        }
    }
}
close $channel
set share [expr {100.0 * $slvt / $all}]
puts [format "SYNTH %d cells, %d SLVT (%.1f%%)" $all $slvt $share]
if {$share >= 28.0} {
    error "SLVT share [format %.1f $share]% is over the 28% limit"
}
