source flow/settings.tcl
source flow/common.tcl

# One session a mode, since each mode's constraints replace the other's. Stages from the clock
# tree on are timed with propagated clocks at both corners.
set mode $env(MODE)
set stage $env(STAGE)
set wires $env(WIRES)
set corners [expr {$wires eq "placement" && ![info exists env(CLOCK_TREE)] ? "slow" : "slow fast"}]
if {[info exists env(CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
read_libraries $corners
read_db $build_dir/$stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
read_constraints $mode
switch $wires {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_extracted_parasitics $build_dir/$env(REPORT).spef }
}

# REPORTS
set report $build_dir/$env(REPORT).rpt
set channel [open $report w]
puts $channel [format "stage %s mode %s wires %s" $stage $mode $wires]
foreach corner $corners {
    set flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts $channel [format "corner %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max {*}$flag] [total_negative_slack -max {*}$flag] \
        [worst_slack -min {*}$flag] [total_negative_slack -min {*}$flag]]
}
close $channel
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_vt_share

# WORST PATH INTO EACH UNIT
# Units are the first level of the register names (u_capture, g_analyzer and so on).
set units {}
foreach flop [all_registers -cells] {
    regexp {^([^.\[]+)} [get_full_name $flop] -> unit
    dict set units $unit 1
}
set unit_report $build_dir/$env(REPORT)_units.rpt
close [open $unit_report w]
foreach unit [lsort [dict keys $units]] {
    report_checks -path_delay max -to [get_pins $unit*/D] -fields {fanout capacitance} -digits 1 >> $unit_report
}
