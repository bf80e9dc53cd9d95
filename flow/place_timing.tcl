source flow/settings.tcl
source flow/common.tcl

# One session a mode, since each mode's constraints replace the other's.
set mode $env(MODE)
read_libraries
read_db $build_dir/9_detail_place.odb
read_constraints $mode
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPORTS
set report $build_dir/place_timing_$mode.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# WORST PATH INTO EACH UNIT
# Units are the first level of the register names (u_capture, g_analyzer and so on).
set units {}
foreach flop [all_registers -cells] {
    regexp {^([^.\[]+)} [get_full_name $flop] -> unit
    dict set units $unit 1
}
set unit_report $build_dir/place_timing_${mode}_units.rpt
close [open $unit_report w]
foreach unit [lsort [dict keys $units]] {
    report_checks -path_delay max -to [get_pins $unit*/D] -fields {fanout capacitance} -digits 1 >> $unit_report
}
