source flow/settings.tcl
source flow/common.tcl

# Release 1.4's change of function, made on release 1.3's routed database with spare cells and the
# revision's tie cells alone. Pins are reconnected and the nets that they leave or join are routed
# again, so every cell keeps its master and place, the fill too, and the masks below the first
# metal stay as they are.
read_libraries slow
read_db $env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_options {}
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}

set start_cells [cell_snapshot]
global_route -start_incremental
source spares/eco_queries.tcl

# CLOSE WITHOUT A REGION END
# Capture closes the open region when the head record carries the first-record mark or another
# tag: close_needed = region_open & (!same_tag | head_mark & !head_opened). Synthesis keeps the
# OR term as an AO21 on the flops' inverted outputs and ANDs it with region_open.
set open_n [pin_net [find_inst {u_capture\.region_open\$}] QN]
set same_n [pin_net [find_inst {u_capture\.same_tag\$}] QN]
set opened_n [pin_net [find_inst {u_capture\.head_opened\$}] QN]
set mark_n [pin_net [find_inst {u_capture\.buffer_data\[0\]\[89\]\$}] QN]

proc polarity_in {net copies} {
    if {[dict exists $copies $net]} {
        return [dict get $copies $net]
    }
    return ""
}

set open_copies [copies_of $open_n]
set mark_copies [copies_of $mark_n]
set or_term ""
foreach iterm [$same_n getITerms] {
    set inst [$iterm getInst]
    if {![string match AO21* [master_of $inst]] || [[$iterm getMTerm] getName] ne "B"} continue
    if {[pin_net $inst A1] eq $opened_n && [polarity_in [pin_net $inst A2] $mark_copies] eq "0"} {
        set or_term [pin_net $inst Y]
    } elseif {[pin_net $inst A2] eq $opened_n && [polarity_in [pin_net $inst A1] $mark_copies] eq "0"} {
        set or_term [pin_net $inst Y]
    }
}
if {$or_term eq ""} {
    error "no AO21 gate makes !same_tag | head_mark & !head_opened"
}

set close_needed ""
foreach iterm [$or_term getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match AND2* [master_of $inst]]} continue
    set other [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    if {[polarity_in $other $open_copies] eq "0"} {
        set close_needed [pin_net $inst Y]
    }
}
if {$close_needed eq ""} {
    error "no AND2 gate makes close_needed"
}
set close_needed_n ""
dict for {net polarity} [copies_of $close_needed] {
    if {!$polarity} {
        set close_needed_n $net
        break
    }
}
if {$close_needed_n eq ""} {
    error "close_needed has no inverted copy"
}
puts "ECO close_needed [$close_needed getName], inverted [$close_needed_n getName]"

# A close is close_needed | region_open & head_end (an OA21 on the OR term and region_open),
# ANDed with the head's presence and the drained pipeline. The close's AND3 must feed the wipe,
# an OR2 with the core reset.
set reset_copies [copies_of [pin_net [find_inst {u_core_reset\.u_bypass$}] Y]]
set do_close ""
foreach iterm [$or_term getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match OA21* [master_of $inst]]} continue
    if {[polarity_in [pin_net $inst B] $open_copies] ne "0"} continue
    foreach load [[pin_net $inst Y] getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || ![string match AND3* [master_of $gate]]} continue
        set candidate [pin_net $gate Y]
        foreach wipe [$candidate getITerms] {
            set or_gate [$wipe getInst]
            if {![$wipe isInputSignal] || ![string match OR2* [master_of $or_gate]]} continue
            set other [pin_net $or_gate [expr {[[$wipe getMTerm] getName] eq "A" ? "B" : "A"}]]
            if {[polarity_in $other $reset_copies] eq "1"} {
                if {$do_close ne "" && $do_close ne $candidate} {
                    error "two nets look like the close"
                }
                set do_close $candidate
            }
        }
    }
}
if {$do_close eq ""} {
    error "no close net feeds the wipe"
}
puts "ECO close [$do_close getName] from [[[driver_of $do_close] getInst] getName]"

# The region's dropped flag enters each bank's metadata through an AO32 gate on both of its
# inputs of the loading term, ahead of the meta flop.
set dropped_flop [find_inst {u_capture\.dropped\$}]
set dropped_n [pin_net $dropped_flop QN]
set meta_pins {}
dict for {net polarity} [copies_of $dropped_n] {
    if {$polarity} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match AO32* [master_of $inst]]} continue
        set flop_net [pin_net $inst Y]
        foreach load [$flop_net getITerms] {
            if {[regexp {^u_bank_ctrl\.meta\[\d\]\[\d+\]\$} [plain [[$load getInst] getName]]]
                && [[$load getMTerm] getName] eq "D"} {
                lappend meta_pins $iterm
            }
        }
    }
}
set meta_gates [lsort -unique [lmap iterm $meta_pins {$iterm getInst}]]
if {[llength $meta_gates] != 4} {
    error "the dropped flag loads [llength $meta_gates] metadata gates, not 4"
}
puts "ECO dropped flag enters [llength $meta_pins] pins of [llength $meta_gates] metadata gates"

# STATUS READ
# STATUS reads bist_error in an AND-OR gate of the read mux, paired with the STATUS select.
set error_n [pin_net [find_inst {u_reg_file\.bist_error\$}] QN]
set select ""
dict for {net polarity} [copies_of $error_n] {
    if {$polarity} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match AO2* [master_of $inst]] && ![string match AO3* [master_of $inst]]} continue
        set pin [[$iterm getMTerm] getName]
        set partners {}
        foreach other [$inst getITerms] {
            set other_pin [[$other getMTerm] getName]
            if {$other_pin ne $pin && [string index $other_pin 0] eq [string index $pin 0] && [$other isInputSignal]} {
                lappend partners $other
            }
        }
        if {[llength $partners] != 1 || $select ne ""} {
            error "bist_error enters the read mux more than once or with [llength $partners] partner pins"
        }
        set select [[lindex $partners 0] getNet]
        set select_gate $inst
    }
}
if {$select eq ""} {
    error "no read mux gate takes bist_error"
}
if {![reaches [pin_net $select_gate Y] [pin_net [find_inst {u_reg_file\.rdata\[2\]\$}] D] 6]} {
    error "[$select_gate getName] does not reach rdata\[2\]"
}
puts "ECO STATUS select [$select getName] at [$select_gate getName]"

# rdata bit 5 loads the read value through an AO32 gate, behind any hold buffers: one AND term
# takes req_we's inverted output, the service and the read value, the other holds the old value
# while the service is low.
set data_flop [find_inst {u_reg_file\.rdata\[5\]\$}]
set hold_gate [[driver_of [root_of [pin_net $data_flop D]]] getInst]
if {![string match AO32* [master_of $hold_gate]]} {
    error "rdata\[5\] is loaded by [master_of $hold_gate], not an AO32 gate"
}
set write_n [pin_net [find_inst {u_reg_if\.req_we\$}] QN]
set hold_nets [list [root_of [pin_net $hold_gate B1]] [root_of [pin_net $hold_gate B2]]]
set value_pins {}
set serve ""
foreach pin {A1 A2 A3} {
    set net [root_of [pin_net $hold_gate $pin]]
    if {$net eq $write_n} {
        set write_pin $pin
        continue
    }
    set driver [[driver_of $net] getInst]
    if {[string match INVx* [master_of $driver]] && [root_of [pin_net $driver A]] in $hold_nets} {
        set serve [pin_net $hold_gate $pin]
        continue
    }
    lappend value_pins $pin
}
if {[llength $value_pins] != 1 || $serve eq "" || ![info exists write_pin]} {
    error "the AND term of [$hold_gate getName] is not write, service and value"
}
set value_pin [$hold_gate findITerm [lindex $value_pins 0]]
set old_value [$value_pin getNet]
set write_copy [pin_net $hold_gate $write_pin]
puts "ECO rdata\[5\] read value [$old_value getName], service [$serve getName] at [$hold_gate getName]"

# SPARE CELLS
# Capture's gates come from the group nearest the dropped flag's metadata gates and the close;
# the flag and the read from the group nearest the register file's read of STATUS.
set capture_kinds {meta NAND2x1_0 lost_n NAND2x1_1 lost INVx1_0}
set found [nearest_group $capture_kinds [centre_of [list $dropped_flop {*}$meta_gates [[driver_of $do_close] getInst]]]]
if {$found eq ""} {
    error "no spare group has two unused NAND2 gates and an inverter"
}
lassign $found capture_group capture_spares

set flag_kinds {flop SDFHx1_0 seen INVx1_0 clear_n NAND3x1_0 keep_n AOI21x1_0 next NOR2x1_0 read AO22x1_0}
set found [nearest_group $flag_kinds [centre_of [list $select_gate $hold_gate $data_flop]] [list $capture_group]]
if {$found eq ""} {
    error "no spare group has an unused flop, inverter, NAND3, AOI21, NOR2 and AO22"
}
lassign $found flag_group flag_spares
set high [$block findNet ${flag_group}_high]

# The reset is the copy of the core reset, at the polarity of the bypass mux's output, that is
# driven nearest the spare NOR2.
set reset ""
dict for {net polarity} $reset_copies {
    if {!$polarity || [llength [$net getBTerms]]} continue
    set gap [distance [location [[driver_of $net] getInst]] [location [dict get $flag_spares next]]]
    if {$reset eq "" || $gap < $reset_gap} {
        set reset $net
        set reset_gap $gap
    }
}
puts [format "ECO reset [$reset getName], driven %.1f um from the NOR2" [microns $reset_gap]]

# HOLD BUFFER
# Revision 2 puts ID bit 13 on a TIEHI cell, which opens a short shift-mode path from the address
# through the ID decode into rdata[13]. A spare buffer ahead of the flop's data pin restores the
# flow's hold margin.
set id_flop [find_inst {u_reg_file\.rdata\[13\]\$}]
set found [nearest_group {buffer BUFx2_0} [location $id_flop] [list $capture_group]]
if {$found eq ""} {
    error "no spare group has an unused BUFx2"
}
lassign $found buffer_group buffer_spares
set buffer [dict get $buffer_spares buffer]

# RECONNECTION
# Solution bit 2: the metadata takes dropped | close_needed, as a NAND2 of the inverted copies.
foreach inst [list {*}[dict values $capture_spares] {*}[dict values $flag_spares] $buffer] {
    release $inst
}

set meta_net [new_net u_capture.close_meta_dropped]
reconnect [dict get $capture_spares meta] A $dropped_n
reconnect [dict get $capture_spares meta] B $close_needed_n
reconnect [dict get $capture_spares meta] Y $meta_net
foreach iterm $meta_pins {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $meta_net
}

# The lost-end signal from capture to the register file: close & close_needed.
set lost_n_net [new_net u_capture.end_lost_n]
set lost_net [new_net u_capture.end_lost]
reconnect [dict get $capture_spares lost_n] A $do_close
reconnect [dict get $capture_spares lost_n] B $close_needed
reconnect [dict get $capture_spares lost_n] Y $lost_n_net
reconnect [dict get $capture_spares lost] A $lost_n_net
reconnect [dict get $capture_spares lost] Y $lost_net

# The flag: next = !rst & (lost | seen & !(select & serve & !we)).
set flop [dict get $flag_spares flop]
set seen_n [pin_net $flop QN]
set seen_net [new_net u_reg_file.end_lost_seen]
set clear_n_net [new_net u_reg_file.status_read_n]
set keep_n_net [new_net u_reg_file.end_lost_keep_n]
set next_net [new_net u_reg_file.end_lost_seen_next]
reconnect [dict get $flag_spares seen] A $seen_n
reconnect [dict get $flag_spares seen] Y $seen_net
reconnect [dict get $flag_spares clear_n] A $select
reconnect [dict get $flag_spares clear_n] B $serve
reconnect [dict get $flag_spares clear_n] C $write_copy
reconnect [dict get $flag_spares clear_n] Y $clear_n_net
reconnect [dict get $flag_spares keep_n] A1 $seen_net
reconnect [dict get $flag_spares keep_n] A2 $clear_n_net
reconnect [dict get $flag_spares keep_n] B $lost_net
reconnect [dict get $flag_spares keep_n] Y $keep_n_net
reconnect [dict get $flag_spares next] A $keep_n_net
reconnect [dict get $flag_spares next] B $reset
reconnect [dict get $flag_spares next] Y $next_net
reconnect $flop D $next_net

# STATUS bit 5: the old read value, ORed with the flag where the STATUS select is asserted. The
# AO22's second term is closed by the group's high tie.
set read_net [new_net u_reg_file.status_read_5]
reconnect [dict get $flag_spares read] A1 $select
reconnect [dict get $flag_spares read] A2 $seen_net
reconnect [dict get $flag_spares read] B1 $old_value
reconnect [dict get $flag_spares read] B2 $high
reconnect [dict get $flag_spares read] Y $read_net
reconnect $hold_gate [[$value_pin getMTerm] getName] $read_net

# The hold buffer.
set id_data [pin_net $id_flop D]
set id_buffered [new_net u_reg_file.rdata_13_delayed]
reconnect $buffer A $id_data
reconnect $buffer Y $id_buffered
reconnect $id_flop D $id_buffered

# DESIGN REVISION
set_revision $env(REVISION)
restore_holds

# USED SPARES
# The list that the spare check reads: every spare cell whose pins the stage reconnected.
set used [lsort [list {*}[lmap inst [dict values $capture_spares] {$inst getName}] \
    {*}[lmap inst [dict values $flag_spares] {$inst getName}] [$buffer getName]]]
set layout_dir $env(LAYOUT_DIR)
file mkdir $layout_dir
set handle [open $layout_dir/spares_used.txt w]
puts $handle "# spare cells in use, written by rev2/metal_eco.tcl"
puts $handle [join $used \n]
close $handle
puts "ECO spares used [llength $used]: $used"

# The spare flop takes the place of the RTL's end_lost_seen, which the paired equivalence proof
# matches by name.
set handle [open $layout_dir/spare_registers.txt w]
puts $handle "# spare flops and the RTL registers they stand for, written by rev2/metal_eco.tcl"
puts $handle "[$flop getName] u_reg_file.end_lost_seen"
close $handle

# CELLS AND ROUTING
check_cells_unchanged $start_cells
reroute_touched
global_route -end_incremental
detailed_route -output_drc $build_dir/15_metal_eco_drc.rpt {*}$route_options -verbose 1
check_antennas -report_file $build_dir/15_metal_eco_antenna.rpt
report_cell_changes $start_cells routed

save_stage 15_metal_eco
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
