source flow/settings.tcl
source flow/common.tcl

# The views as the chip top reads them. PART top looks at every file, then puts the abstract and
# both timing models under a small top netlist and judges the slack of its ports at SS and FF,
# with the top's flops clocked at the block's insertion delay. PART database
# opens the routed database. PART netlist links the scan-inserted netlist with the kit's libraries
# and reads the constraints and parasitics onto it.
set view_dir $env(VIEW_DIR)
set part $env(PART)
set core_period [expr {[info exists env(CORE_PERIOD)] ? $env(CORE_PERIOD) : 1176}]
set port_set [expr {[info exists env(VIEW_PORTS)] ? $env(VIEW_PORTS) : "handshake"}]
set failures 0
set checks 0

proc check {condition text} {
    incr ::checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS  $text"
    } else {
        incr ::failures
        puts "FAIL  $text"
    }
}

proc note {text} {
    puts "INFO  $text"
}

proc lef_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {
        if {$name ni {VDD VSS}} {
            lappend names $name
        }
    }
    lsort $names
}

proc finish {} {
    puts "$::checks checks, $::failures failed"
    if {$::failures} {
        puts "VIEWS CHECK FAIL"
        exit 1
    }
    puts "VIEWS CHECK PASS"
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Port names within the get_ports of one SDC command.
proc sdc_ports {command} {
    set names {}
    foreach {match list} [regexp -all -inline {get_ports \{([^\}]*)\}} $command] {
        lappend names {*}$list
    }
    return $names
}

proc bytes {file offset count} {
    set channel [open $file rb]
    seek $channel $offset [expr {$offset < 0 ? "end" : "start"}]
    set data [read $channel $count]
    close $channel
    binary encode hex $data
}

if {$part eq "top"} {
    # FILES
    # A GDS opens with a HEADER record and ends with ENDLIB, and a DEF ends with END DESIGN.
    set views {corby_ra.odb corby_ra.def corby_ra.gds corby_ra.lef corby_ra.v corby_ra_slow.lib corby_ra_fast.lib
        corby_ra_slow.spef corby_ra_fast.spef corby_ra_func.sdc corby_ra_bist.sdc corby_ra_shift.sdc corby_ra_capture.sdc
        reports/clocks_slow.rpt reports/clocks_fast.rpt}
    foreach view $views {
        set file $view_dir/$view
        check {[file exists $file] && [file size $file] > 0} "$view is there ([expr {[file exists $file] ? [file size $file] : 0}] bytes)"
    }
    if {$failures} {
        finish
    }
    set gds $view_dir/corby_ra.gds
    check {[bytes $gds 0 4] eq "00060002" && [bytes $gds -4 4] eq "00040400"} "corby_ra.gds has its header and end records"
    check {[string match "*\nEND DESIGN" [string trim [exec tail -c 64 $view_dir/corby_ra.def]]]} "corby_ra.def ends with END DESIGN"

    # LIBRARIES AND VIEWS
    read_libraries {slow fast}
    read_lef $view_dir/corby_ra.lef
    read_liberty -corner slow $view_dir/corby_ra_slow.lib
    read_liberty -corner fast $view_dir/corby_ra_fast.lib

    # ABSTRACT
    set master [[ord::get_db] findMaster corby_ra]
    check {$master ne "NULL"} "LEF holds the macro corby_ra"
    if {$master eq "NULL"} {
        finish
    }
    check {[$master getType] eq "BLOCK"} "corby_ra is a block macro ([$master getType])"
    note [format "corby_ra %.2f x %.2f um" [microns [$master getWidth]] [microns [$master getHeight]]]
    set pins [lef_pins $view_dir/corby_ra.lef]

    # TIMING MODELS
    foreach corner {slow fast} {
        set cell [get_lib_cells -quiet corby_ra_$corner/corby_ra]
        check {[llength $cell] == 1} "corby_ra_$corner.lib holds the cell corby_ra"
        set model_pins {}
        foreach pin [get_lib_pins -quiet corby_ra_$corner/corby_ra/*] {
            set name [string map {\\ {}} [get_full_name $pin]]
            set name [lindex [split $name /] end]
            if {$name ni {VDD VSS}} {
                lappend model_pins $name
            }
        }
        check {[lsort $model_pins] eq $pins} "corby_ra_$corner.lib has the LEF's [llength $pins] signal pins ([llength $model_pins])"
    }

    # TOP
    if {$port_set ni {handshake all}} {
        error "VIEW_PORTS must be handshake or all, not $port_set"
    }
    if {$port_set eq "all"} {
        read_verilog checks/view_top_all.v
        link_design view_top_all
    } else {
        read_verilog checks/view_top.v
        link_design view_top
    }
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    # The block synchronizes every crossing between its clocks itself.
    set_clock_groups -asynchronous -group core_clk -group reg_clk
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_propagated_clock [all_clocks]
    if {$port_set eq "handshake"} {
        set_input_delay 0 -clock core_clk [get_ports {fail_valid_in sol_ready_in}]
        set_input_delay 0 -clock reg_clk [get_ports reg_req_in]
        set_output_delay 0 -clock core_clk [get_ports {fail_ready_out sol_valid_out}]
        set_output_delay 0 -clock reg_clk [get_ports reg_ack_out]
    }

    # CLOCK LATENCY
    # The top must balance its tree to the block's mean insertion delay of each clock, as the
    # integration notes state. The figure is taken at each corner from the block's own clock
    # report among the views, not from the notes, so that it follows the layout.
    set top_clock_pins {}
    foreach clock {core_clk reg_clk} {
        set clock_pins {}
        foreach pin [get_pins -of_objects [get_nets $clock]] {
            if {![string match u_block/* [get_full_name $pin]]} {
                lappend clock_pins $pin
            }
        }
        dict set top_clock_pins $clock $clock_pins
    }
    set latency {}
    foreach corner {slow fast} {
        set report [read_text $view_dir/reports/clocks_$corner.rpt]
        foreach clock {core_clk reg_clk} {
            set found [regexp -line "^registers\\s+$clock\\s.*insertion\\s+\\S+\\s+(\\S+)\\s+\\S+ ps" $report -> mean]
            check {$found && [string is double -strict $mean]} \
                "reports/clocks_$corner.rpt gives the mean insertion of $clock ([expr {$found ? "$mean ps" : "none"}])"
            if {$found} {
                dict set latency $corner $clock $mean
            }
        }
    }
    if {$failures} {
        finish
    }

    # PORT GROUPS
    # Every signal port but the clocks, a bus in one group, or the six handshake ports.
    set groups {}
    if {$port_set eq "all"} {
        foreach pin $pins {
            if {$pin ni {core_clk reg_clk}} {
                dict lappend groups [regsub {\[\d+\]$} $pin {}] $pin
            }
        }
    } else {
        foreach pin {fail_valid fail_ready sol_valid sol_ready reg_req reg_ack} {
            dict set groups $pin $pin
        }
    }

    # UNTIMED PORTS
    # The models hold the functional mode, so a port that its constraints hold constant has no
    # arc, one that they exempt from hold has no hold arc, and an input bit that the netlist never
    # reads has none either. Such a port is listed; any other port without a path fails.
    set sdc_text [regsub -all {\\\n\s*} [read_text $view_dir/corby_ra_func.sdc] { }]
    set constant {}
    set hold_free {}
    foreach command [split $sdc_text \n] {
        if {[string match "set_case_analysis *" $command]} {
            lappend constant {*}[sdc_ports $command]
        } elseif {[string match "set_false_path -hold *" $command] && ![string match "* -to *" $command]} {
            lappend hold_free {*}[sdc_ports $command]
        }
    }
    set netlist_text [read_text $view_dir/corby_ra.v]
    proc untimed_reason {pin check} {
        if {$pin in $::constant} {
            return "held constant by the functional constraints"
        }
        if {$check eq "hold" && $pin in $::hold_free} {
            return "no hold check in the functional constraints"
        }
        if {[string match {*\[*\]} $pin] && [string first $pin $::netlist_text] < 0} {
            return "not read by the netlist"
        }
        return ""
    }

    # PORT PATHS
    # Setup is judged at SS and hold at SS and FF, against zero, on the worst bit of each group.
    # Setup at FF is printed only. The timer takes a latency set on a clock pin of a propagated
    # clock as that pin's insertion, so the latency of each corner is set on the top's flops
    # before that corner is timed.
    set arrivals {}
    set untimed {}
    set untimed_checks {}
    foreach corner {slow fast} {
        foreach clock {core_clk reg_clk} {
            set_clock_latency [dict get $latency $corner $clock] [dict get $top_clock_pins $clock]
            note [format "%-4s top flops on %-8s clocked at %.1f ps" $corner $clock [dict get $latency $corner $clock]]
        }
        dict for {group group_pins} $groups {
            set label $group
            if {[llength $group_pins] > 1} {
                set bits [lmap pin $group_pins {regsub {.*\[(\d+)\]$} $pin {\1}}]
                set label "$group\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
            }
            foreach {delay check} {max setup min hold} {
                set worst {}
                set timed 0
                set missing {}
                foreach pin $group_pins {
                    set paths [find_timing_paths -through [get_pins u_block/$pin] -path_delay $delay -corner $corner]
                    if {[llength $paths] == 0} {
                        set reason [untimed_reason $pin $check]
                        if {$reason eq ""} {
                            lappend missing $pin
                        } else {
                            dict set untimed $reason $pin 1
                            dict set untimed_checks $reason "$check at [dict get {slow SS fast FF} $corner]" 1
                        }
                        continue
                    }
                    incr timed
                    set path [lindex $paths 0]
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack $pin [get_property $path arrival]]
                    }
                }
                if {$timed == 0 && [llength $missing] == 0} {
                    continue
                }
                set slack [expr {$worst eq "" ? "none" : [format %.1f [lindex $worst 0]]}]
                set text [format "%-4s %-10s %-5s slack %s ps" $corner $label $check $slack]
                if {[llength $group_pins] > 1} {
                    if {$worst ne ""} {
                        append text " at [lindex $worst 1],"
                    }
                    append text " $timed of [llength $group_pins] bits timed"
                    if {[llength $missing]} {
                        append text ", no path through [join $missing { }]"
                    }
                }
                if {$corner eq "fast" && $check eq "setup"} {
                    note $text
                } else {
                    check {[string is double -strict $slack] && $slack >= 0 && [llength $missing] == 0} $text
                }
                if {$worst ne ""} {
                    dict set arrivals $corner $group $delay [lindex $worst 2]
                    report_checks -through [get_pins u_block/[lindex $worst 1]] -path_delay $delay -corner $corner -digits 1
                }
            }
        }
    }
    dict for {reason untimed_pins} $untimed {
        set untimed_pins [lsort -dictionary [dict keys $untimed_pins]]
        note "[llength $untimed_pins] ports untimed, $reason ([join [dict keys [dict get $untimed_checks $reason]] {, }]): [join $untimed_pins { }]"
    }
    dict for {group group_pins} $groups {
        if {[get_property [get_pins u_block/[lindex $group_pins 0]] direction] ne "output"} continue
        if {[dict exists $arrivals slow $group max] && [dict exists $arrivals fast $group max]} {
            set slow [dict get $arrivals slow $group max]
            set fast [dict get $arrivals fast $group max]
            check {$fast < $slow} [format "%s clock to output faster at FF (%.1f ps) than at SS (%.1f ps)" $group $fast $slow]
        }
    }
    finish
}

if {$part eq "database"} {
    # ROUTED DATABASE
    read_libraries slow
    read_db $view_dir/corby_ra.odb
    set block [ord::get_db_block]
    check {[$block getName] eq "corby_ra"} "corby_ra.odb holds the block [$block getName]"
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    check {$routed > 40000} "corby_ra.odb has [llength [$block getInsts]] instances and $routed routed nets"
    finish
}

if {$part eq "netlist"} {
    # NETLIST
    read_libraries slow
    read_verilog $view_dir/corby_ra.v
    link_design corby_ra
    set ports {}
    foreach port [get_ports *] {
        lappend ports [get_full_name $port]
    }
    set pins [lef_pins $view_dir/corby_ra.lef]
    check {[lsort $ports] eq $pins} "netlist ports are the LEF's [llength $pins] signal pins ([llength $ports])"
    set cells [get_cells *]
    set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*"]
    set macros [get_cells -quiet -filter "ref_name =~ fake*"]
    check {[llength $cells] > 40000} "netlist links with [llength $cells] instances"
    check {[llength $scan_flops] > 0} "netlist has [llength $scan_flops] scan flops"
    check {[llength $macros] == 16} "netlist has [llength $macros] SRAM macros, 16 expected"
    foreach index {0 11} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet scan_out\[$index\]] -filter "direction == output"]
        check {[llength $drivers] == 1} "scan_out\[$index\] is driven by [get_full_name $drivers]"
    }

    # CONSTRAINTS AND PARASITICS
    # The functional SDC view is timed with the slow SPEF view. The other modes are read over it
    # afterwards, only to see that they read.
    set ::clock_tree_built 1
    foreach mode {func bist shift capture} {
        set status [catch {read_sdc $view_dir/corby_ra_$mode.sdc} message]
        check {$status == 0} "corby_ra_$mode.sdc reads[expr {$status ? " with $message" : ""}]"
        if {$mode eq "func"} {
            read_spef $view_dir/corby_ra_slow.spef
            report_parasitic_annotation
            set setup [worst_slack -max]
            set hold [worst_slack -min]
            check {[string is double -strict $setup] && $setup >= 0} [format "func at SS on the netlist view: setup %.1f ps" $setup]
            check {[string is double -strict $hold] && $hold >= 0} [format "func at SS on the netlist view: hold %.1f ps" $hold]
        }
    }
    finish
}

if {$part ni {top database netlist}} {
    error "PART must be top, database or netlist, not $part"
}
