source flow/settings.tcl
source flow/common.tcl

# Setup and hold of the read paths that each design revision bit gates, from both tie cells of
# every bit: the cell that drives the bit's net in the layout, and the open cell with the net
# moved onto it, as a change of the revision in metal would move it. Nothing is saved.
set layout_dir $env(LAYOUT_DIR)
set report $env(REPORT)
set modes {func bist capture shift}
set setup_modes {func bist capture}
set hold_modes {func bist capture shift}
set ::clock_tree_built 1
set_thread_count $threads

# LIBRARIES AND SCENES
read_lefs
foreach corner {slow fast} {
    set libs($corner) [liberty_files $corner]
}
foreach file [lsort -unique [concat $libs(slow) $libs(fast)]] {
    read_liberty $file
}
read_db $layout_dir/final.odb
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    foreach file $extra_constraints {
        read_sdc -mode $mode $file
    }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach mode $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
    }
}
read_extracted_parasitics $env(SPEF)

# TIE CELLS
# g_bit[N] holds ID bit 12 + N. A cell's value is the function of its output.
set ties {}
foreach cell [get_cells -quiet u_reg_file.u_revision.g_bit*] {
    set name [get_full_name $cell]
    if {![regexp {g_bit\[(\d+)\]} $name -> index]} {
        error "no bit index in $name"
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set value [get_property [get_lib_pins -of_objects [get_lib_cells -of_objects $cell] -filter "direction == output"] function]
    if {$value ni {0 1}} {
        error "$name is not a tie cell (output function '$value')"
    }
    set net [get_nets -quiet -of_objects $output]
    set loads {}
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    dict set ties $name [dict create bit [expr {12 + $index}] value $value cell $cell output $output net $net loads $loads]
}
if {[dict size $ties] != 8} {
    error "[dict size $ties] revision tie cells found, not 8"
}

# Each bit needs exactly one cell of each value, and exactly one of the two on the read mux.
set bits {}
dict for {name tie} $ties {
    dict set bits [dict get $tie bit] [dict get $tie value] $name
}
dict for {bit pair} $bits {
    if {[dict size $pair] != 2} {
        error "bit $bit has no pair of a high and a low tie cell"
    }
    set driving {}
    set open {}
    foreach name [dict values $pair] {
        if {[llength [dict get $ties $name loads]]} {
            lappend driving $name
        } else {
            lappend open $name
        }
    }
    if {[llength $driving] != 1} {
        error "bit $bit is driven by [llength $driving] of its tie cells, not 1"
    }
    dict set bits $bit driving [lindex $driving 0]
    dict set bits $bit open [lindex $open 0]
}

# READ MUX INPUTS
# The paths that a bit opens or closes pass the other inputs of its load gates to which the gate's
# output is sensitive at one value of the bit and not at the other (C1 beside C2 in an AO332).
proc sensitive {expression inputs input fixed fixed_value} {
    set others [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $inputs $input] $fixed]
    set value($fixed) $fixed_value
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set position 0
        foreach name $others {
            set value($name) [expr {($code >> $position) & 1}]
            incr position
        }
        set value($input) 0
        set low [expr $expression]
        set value($input) 1
        if {[expr $expression] != $low} {
            return 1
        }
    }
    return 0
}

proc gated_inputs {load} {
    set cell [get_cells -of_objects $load]
    set inputs {}
    set function ""
    foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
        switch [get_property $port direction] {
            input {lappend inputs [get_property $port name]}
            output {set function [get_property $port function]}
        }
    }
    set expression [string map {* && + || & && | ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
    set fixed [get_property $load lib_pin_name]
    set gated {}
    foreach input $inputs {
        if {$input eq $fixed} continue
        if {[sensitive $expression $inputs $input $fixed 0] != [sensitive $expression $inputs $input $fixed 1]} {
            lappend gated [get_pins -of_objects $cell -filter "name == $input"]
        }
    }
    return $gated
}

set registers [all_registers -cells]
dict for {bit pair} $bits {
    set flops {}
    foreach flop $registers {
        if {[string match "u_reg_file.rdata\\\[$bit\\\]*" [get_full_name $flop]]} {
            lappend flops $flop
        }
    }
    if {[llength $flops] != 1} {
        error "[llength $flops] registers match u_reg_file.rdata\[$bit\]"
    }
    set data_pin [get_pins -of_objects $flops -filter "name == D"]
    set through {}
    foreach load [dict get $ties [dict get $pair driving] loads] {
        set gated [gated_inputs $load]
        if {[llength $gated] == 0} {
            error "bit $bit at [get_full_name $load] gates no other input of its gate"
        }
        lappend through {*}$gated
    }
    dict set bits $bit data_pin $data_pin
    dict set bits $bit through $through
}

# SLACK
# The worst path of each scene through the gated inputs into the bit's data pin, or none.
proc worst_path {bit kind scene} {
    set worst {}
    foreach end [find_timing_paths -through [dict get $::bits $bit through] -to [dict get $::bits $bit data_pin] \
                     -path_delay $kind -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
    return $worst
}

proc time_tie {name} {
    global figures
    set bit [dict get $::ties $name bit]
    foreach mode $::setup_modes {
        set figures($name,setup,$mode) [worst_path $bit max ${mode}_slow]
    }
    foreach mode $::hold_modes {
        set figures($name,hold,$mode) [worst_path $bit min ${mode}_fast]
    }
}

dict for {bit pair} $bits {
    time_tie [dict get $pair driving]
}

# EVERY BIT MOVED
# Each bit's net goes to the open cell of its pair, and the open cell's own net to the cell that
# drove the bit, as a change of revision does. The layout holds the tie cells and their nets from
# every edit, so the hold is lifted in this session alone.
proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

set resistance_per_um [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-9}]
set capacitance_per_um [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
dict for {bit pair} $bits {
    set from [sta::sta_to_db_inst [dict get $ties [dict get $pair driving] cell]]
    set to [sta::sta_to_db_inst [dict get $ties [dict get $pair open] cell]]
    set from_term [signal_output $from]
    set to_term [signal_output $to]
    set bit_net [$from_term getNet]
    set open_net [$to_term getNet]
    foreach object [list $from $to $bit_net] {
        $object setDoNotTouch 0
    }
    $from_term disconnect
    if {$open_net ne "NULL"} {
        $open_net setDoNotTouch 0
        $to_term disconnect
        $from_term connect $open_net
    }
    $to_term connect $bit_net

    # The moved net keeps its old route, which no longer reaches its driver, so its wire is
    # estimated instead: the half perimeter of its cells at the platform's signal wire values.
    set xs {}
    set ys {}
    foreach iterm [$bit_net getITerms] {
        lassign [centre_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set resistance [expr {$length * $resistance_per_um}]
    set capacitance [expr {$length * $capacitance_per_um}]
    set name [dict get $pair open]
    set output [dict get $ties $name output]
    sta::set_pi_model $output [expr {$capacitance / 2}] $resistance [expr {$capacitance / 2}]
    foreach load [dict get $ties [dict get $pair driving] loads] {
        sta::set_elmore $output $load [expr {$resistance * $capacitance / 2}]
    }
    dict set ties $name moved [list $length $capacitance]
}

dict for {bit pair} $bits {
    time_tie [dict get $pair open]
}

# REPORT
set channel [open $report w]
puts $channel "layout $layout_dir/final.odb"
puts $channel "constraints [join [lmap mode $modes {string cat constraints/$mode.sdc}] {, }], each with [expr {[llength $extra_constraints] ? [join $extra_constraints {, }] : {nothing more}}]"
puts $channel "parasitics extracted in this session ($env(SPEF)), except the wire of each net moved onto an open cell, which is an estimate"
puts $channel ""
puts $channel [format "%-3s  %-5s  %-38s  %-6s  %-34s  %s" bit value "tie cell" state net loads]
foreach bit [lsort -integer [dict keys $bits]] {
    foreach value {0 1} {
        set name [dict get $bits $bit $value]
        set tie [dict get $ties $name]
        if {[dict exists $tie moved]} {
            set net [get_full_name [dict get $ties [dict get $bits $bit driving] net]]
            set loads [dict get $ties [dict get $bits $bit driving] loads]
            set state open
            set note [format "(moved here, wire estimate %.1f um, %.2f fF)" {*}[dict get $tie moved]]
        } else {
            set net [get_full_name [dict get $tie net]]
            set loads [dict get $tie loads]
            set state drives
            set note ""
        }
        puts $channel [format "%-3s  %-5s  %-38s  %-6s  %-34s  %s" $bit $value $name $state $net \
            [string trim "[join [lmap load $loads {get_full_name $load}] { }] $note"]]
    }
}
puts $channel ""
foreach bit [lsort -integer [dict keys $bits]] {
    puts $channel [format "bit %s gates %s into %s" $bit [join [lmap pin [dict get $bits $bit through] {get_full_name $pin}] { }] \
        [get_full_name [dict get $bits $bit data_pin]]]
}

# Figures in ps; a mode without such a path shows a dash.
proc figure {entry} {
    if {$entry eq ""} {
        return -
    }
    format %+.1f [lindex $entry 0]
}

foreach {kind kind_modes corner} [list setup $setup_modes SS hold $hold_modes FF] {
    puts $channel ""
    puts $channel [format "%s at %s (ps)" [string totitle $kind] $corner]
    puts $channel [format "%-3s  %-5s  %s  %8s  %s" bit value [join [lmap mode $kind_modes {format %8s $mode}] "  "] worst "worst path from"]
    foreach bit [lsort -integer [dict keys $bits]] {
        foreach value {0 1} {
            set name [dict get $bits $bit $value]
            set worst {}
            set worst_mode ""
            foreach mode $kind_modes {
                set entry $figures($name,$kind,$mode)
                if {$entry ne "" && ($worst eq "" || [lindex $entry 0] < [lindex $worst 0])} {
                    set worst $entry
                    set worst_mode $mode
                }
            }
            set line [format "%-3s  %-5s  %s  %8s" $bit $value \
                [join [lmap mode $kind_modes {format %8s [figure $figures($name,$kind,$mode)]}] "  "] [figure $worst]]
            if {$worst ne ""} {
                append line "  [lindex $worst 1] ($worst_mode)"
            }
            puts $channel $line
        }
    }
}

puts $channel ""
puts $channel "Hold against the flow's margin of $hold_margin ps (information)"
foreach bit [lsort -integer [dict keys $bits]] {
    foreach value {0 1} {
        set name [dict get $bits $bit $value]
        foreach mode $hold_modes {
            set entry $figures($name,hold,$mode)
            if {$entry eq ""} continue
            set over [expr {[lindex $entry 0] - $hold_margin}]
            puts $channel [format "bit %s at %s %-8s %+.1f ps, %.1f ps %s the margin" $bit $value $mode [lindex $entry 0] \
                [expr {abs($over)}] [expr {$over < 0 ? "under" : "over"}]]
        }
    }
}

# VERDICT
# A bit is untimed at a value where none of its paths is timed in any scene, and short of a
# scene where the other value of the bit has a path.
set failures {}
foreach bit [lsort -integer [dict keys $bits]] {
    foreach value {0 1} {
        set name [dict get $bits $bit $value]
        set other [dict get $bits $bit [expr {1 - $value}]]
        set timed 0
        set missing {}
        foreach {kind kind_modes} [list setup $setup_modes hold $hold_modes] {
            foreach mode $kind_modes {
                set entry $figures($name,$kind,$mode)
                if {$entry eq ""} {
                    if {$figures($other,$kind,$mode) ne ""} {
                        lappend missing "$mode $kind"
                    }
                    continue
                }
                incr timed
                if {[lindex $entry 0] < 0} {
                    lappend failures [format "bit %s at %s: %s %s %+.1f ps from %s" $bit $value $mode $kind {*}$entry]
                }
            }
        }
        if {$timed == 0} {
            lappend failures "untimed bit $bit at $value ($name): no path into [get_full_name [dict get $bits $bit data_pin]]"
        } elseif {[llength $missing]} {
            lappend failures "bit $bit at $value ($name) has no [join $missing {, }] path, which it has at [expr {1 - $value}]"
        }
    }
}

puts $channel ""
foreach failure $failures {
    puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "REVISION TIMING FAIL" : "REVISION TIMING PASS"}]
close $channel
if {[llength $failures]} {
    error "[llength $failures] revision timing failures, see $report"
}
