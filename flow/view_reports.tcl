source flow/settings.tcl
source flow/common.tcl

# One session a mode and a corner, as sign-off times them, on the SPEF view of that corner. The
# constraints are read ahead of the parasitics, so that the port loads are timed with them.
set mode $env(MODE)
set corner $env(CORNER)
set view_dir $env(VIEW_DIR)
set report $env(REPORT)
set spef $view_dir/corby_ra_$corner.spef

# DESIGN
read_libraries $corner
read_db $view_dir/corby_ra.odb
set ::clock_tree_built 1
read_constraints $mode
read_spef $spef

# SUMMARY
set channel [open $report w]
puts $channel "mode $mode corner $corner parasitics [file tail $spef]"
foreach {check delay} {setup max hold min} {
    puts $channel [format "%-5s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $check \
        [worst_slack -$delay] [total_negative_slack -$delay] [sta::endpoint_violation_count $delay]]
}
puts $channel [format "electrical  max slew %d  max capacitance %d  max fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Neither Liberty nor the SDC limits fanout, so the largest one is given instead.
set widest {0 none}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks > [lindex $widest 0]} {
        set widest [list $sinks [$net getName]]
    }
}
puts $channel [format "largest fanout %d on net %s" {*}$widest]
close $channel

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report

# ELECTRICAL
# The worst pin of each kind is listed even when it passes.
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
