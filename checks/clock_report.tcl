source flow/settings.tcl
source flow/common.tcl

# Insertion delay and skew at the register clock pins and the SRAM clock pins, one corner a
# session. Arrivals are the timer's late rising arrivals, derates included.
set corner $env(CORNER)
set stage $env(STAGE)
set report $env(REPORT)
set limit_skew $clock_report_skew
set limit_macro $clock_report_macro

# DESIGN
read_libraries $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints func
if {[info exists env(EXTRACTED)]} {
    set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : "$build_dir/clocks_${stage}_$corner.spef"}]
    read_extracted_parasitics $spef
} else {
    estimate_parasitics -placement
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set channel [open $report w]
puts $channel "stage $stage corner $corner"
set failures {}

# REGISTERS
set register_mean {}
set register_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set by_pin {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [late_arrival $pin]
        lappend arrivals $arrival
        lappend by_pin [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$name reaches no register"
        continue
    }
    lassign [summary $arrivals] least mean most
    set skew [expr {$most - $least}]
    dict set register_mean $name $mean
    puts $channel [format "registers %-8s %6d pins  insertion %6.1f %6.1f %6.1f ps  skew %5.1f ps" \
        $name [llength $arrivals] $least $mean $most $skew]
    set by_pin [lsort -real -index 0 $by_pin]
    dict set register_pins $name $by_pin
    foreach entry [concat [lrange $by_pin 0 2] [lrange $by_pin end-2 end]] {
        puts $channel [format "    %6.1f %s" {*}$entry]
    }
    if {$mean < 1.0} {
        lappend failures "$name has no tree (mean insertion [format %.1f $mean] ps)"
    }
    if {$skew > $limit_skew} {
        lappend failures "$name skew [format %.1f $skew] ps is over $limit_skew ps"
    }
}

# NEW FLOPS
# Flops that an ECO hangs on existing leaves of a tree, named by the pattern in NEW_FLOPS, are
# listed against the other flops of their clock.
if {[info exists env(NEW_FLOPS)]} {
    set pattern $env(NEW_FLOPS)
    set matched 0
    dict for {name by_pin} $register_pins {
        set added {}
        set rest {}
        foreach entry $by_pin {
            set instance [regsub {/[^/]*$} [lindex $entry 1] {}]
            if {[string match $pattern $instance]} {
                lappend added $entry
            } else {
                lappend rest [lindex $entry 0]
            }
        }
        if {[llength $added] == 0} continue
        incr matched [llength $added]
        set arrivals [lmap entry $added {lindex $entry 0}]
        lassign [summary $arrivals] least mean most
        lassign [summary $rest] rest_least rest_mean rest_most
        set all_least [expr {min($least, $rest_least)}]
        set all_most [expr {max($most, $rest_most)}]
        puts $channel [format "new_flops %-8s %6d pins  insertion %6.1f %6.1f %6.1f ps  others %6.1f %6.1f %6.1f ps  skew %5.1f ps, %5.1f without them" \
            $name [llength $added] $least $mean $most $rest_least $rest_mean $rest_most \
            [expr {$all_most - $all_least}] [expr {$rest_most - $rest_least}]]
        foreach entry $added {
            lassign $entry arrival pin
            puts $channel [format "    %6.1f %+6.1f %s" $arrival [expr {$arrival - $rest_mean}] $pin]
        }
    }
    if {$matched == 0} {
        lappend failures "no register matches $pattern"
    }
}

# SRAM CLOCK PINS
# Each macro is held against the capture flops of its own collar, which take its read data.
puts $channel [format "%-46s %8s %8s %8s" macro_pin arrival flops offset]
set srams [get_cells -filter "ref_name =~ fake*"]
if {[llength $srams] != 16} {
    lappend failures "[llength $srams] SRAM macros found, not 16"
}
foreach cell $srams {
    set name [get_full_name $cell]
    regexp {^(u_bank\d)[./](u_[a-z]+)} $name -> bank collar
    set flop_arrivals {}
    foreach flop [get_cells -quiet "${bank}?${collar}?captured*"] {
        lappend flop_arrivals [late_arrival [get_pins -of_objects $flop -filter "is_clock"]]
    }
    if {[llength $flop_arrivals] == 0} {
        lappend failures "$name has no capture flops"
        continue
    }
    set flop_mean [lindex [summary $flop_arrivals] 1]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set arrival [late_arrival $pin]
        set offset [expr {$arrival - $flop_mean}]
        puts $channel [format "%-46s %8.1f %8.1f %+8.1f" [get_full_name $pin] $arrival $flop_mean $offset]
        if {abs($offset) > $limit_macro} {
            lappend failures "[get_full_name $pin] is [format %+.1f $offset] ps from its capture flops"
        }
    }
}

foreach failure $failures {
    puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "CLOCKS FAIL" : "CLOCKS PASS"}]
close $channel
if {[llength $failures]} {
    error "[llength $failures] clock limits missed, see $report"
}
