source flow/settings.tcl
source flow/common.tcl

# Endpoints of one mode below SLACK_MAX (ps, default 0), grouped by where their worst paths start and end: a port group,
# an SRAM, or the first level of a register name. Placement is timed with ideal clocks at SS,
# later stages with the tree at SS.
set mode $env(MODE)
set stage $env(STAGE)
set wires $env(WIRES)
if {[info exists env(CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
read_libraries slow
read_db $build_dir/$stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $mode
switch $wires {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_spef $env(SPEF) }
}

proc place_of {pin} {
    global macros
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        regexp {^([a-z]+_)} $name -> prefix
        return "port $prefix*"
    }
    set inst [get_property $pin instance]
    if {[get_property [get_property $inst liberty_cell] name] in $macros} {
        return sram
    }
    regexp {^([^.\[]+)} [get_full_name $inst] -> unit
    return $unit
}

# GROUPS
set slack_max [expr {[info exists env(SLACK_MAX)] ? $env(SLACK_MAX) : 0}]
set groups {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path $paths {
    set key "[place_of [get_property $path startpoint]] -> [place_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 $slack $path]
    }
    lassign [dict get $groups $key] count total worst worst_path
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
        set worst $slack
        set worst_path $path
    }
    dict set groups $key [list $count $total $worst $worst_path]
}

set report $build_dir/$env(REPORT).rpt
set channel [open $report w]
puts $channel [format "stage %s mode %s wires %s: %d endpoints below %s ps" $stage $mode $wires [llength $paths] $slack_max]
puts $channel [format "%-44s %8s %10s %10s" group endpoints "worst ps" "total ps"]
set order [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 2]}]]
foreach entry $order {
    lassign [dict get $groups [lindex $entry 0]] count total worst
    puts $channel [format "%-44s %8d %10.1f %10.1f" [lindex $entry 0] $count $worst $total]
}
close $channel
foreach entry $order {
    set path [lindex [dict get $groups [lindex $entry 0]] 3]
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -fields {fanout capacitance slew} -digits 1 >> $report
}
