source flow/settings.tcl
source flow/common.tcl

# A change of function made on release 1.3's routed database with its spare cells alone. Pins are
# reconnected and the nets that they leave or join are routed again, so every cell keeps its
# master and place, the fill too, and the masks below the first metal stay as they are.
read_libraries slow
read_db $env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_options {}
if {[info exists env(ROUTE_HOOK)]} {
    source $env(ROUTE_HOOK)
}

set start_cells [cell_snapshot]
global_route -start_incremental

source spares/eco_queries.tcl

# START NETS
# The cone reads bist_error, the STATUS read select beside it in the read mux, the read value of
# rdata bit 5, which reads 0 at STATUS today, and the core reset.
set error_flop [find_inst {u_reg_file\.bist_error\$}]
set error_n [pin_net $error_flop QN]

# STATUS reads bist_error in an AND-OR gate of the read mux, paired with the STATUS select.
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
        if {[llength $partners] != 1} {
            error "bist_error enters [$inst getName]/$pin with [llength $partners] partner pins"
        }
        if {$select ne ""} {
            error "bist_error reaches more than one AND-OR gate of the read mux"
        }
        set select [[lindex $partners 0] getNet]
        set select_gate $inst
    }
}
if {$select eq ""} {
    error "no read mux gate takes bist_error"
}
puts "ECO STATUS select [$select getName] from [[[driver_of $select] getInst] getName] at [$select_gate getName]"

# The select must be the STATUS decode, so the gate's output has to reach rdata bit 2.
set bit2_data [pin_net [find_inst {u_reg_file\.rdata\[2\]\$}] D]
if {![reaches [pin_net $select_gate Y] $bit2_data 6]} {
    error "[$select_gate getName] does not reach rdata\[2\]"
}

# rdata bit 5 loads the read value through an AO32 gate, behind any hold buffers: one AND term
# takes req_we's inverted output, the service and the read value, the other holds the old value.
set data_flop [find_inst {u_reg_file\.rdata\[5\]\$}]
set hold_gate [[driver_of [root_of [pin_net $data_flop D]]] getInst]
if {![string match AO32* [master_of $hold_gate]]} {
    error "rdata\[5\] is loaded by [master_of $hold_gate], not an AO32 gate"
}
set write_n [pin_net [find_inst {u_reg_if\.req_we\$}] QN]
set hold_nets [list [root_of [pin_net $hold_gate B1]] [root_of [pin_net $hold_gate B2]]]
set value_pins {}
foreach pin {A1 A2 A3} {
    set net [root_of [pin_net $hold_gate $pin]]
    if {$net eq $write_n} continue
    set driver [[driver_of $net] getInst]
    if {[string match INVx* [master_of $driver]] && [root_of [pin_net $driver A]] in $hold_nets} continue
    lappend value_pins $pin
}
if {[llength $value_pins] != 1} {
    error "[llength $value_pins] read value pins on [$hold_gate getName]: $value_pins"
}
set value_pin [$hold_gate findITerm [lindex $value_pins 0]]
set old_value [$value_pin getNet]
puts "ECO rdata\[5\] read value [$old_value getName] at [$hold_gate getName]/[lindex $value_pins 0]"

# SPARE CELLS
# One group gives the flop and the three gates: the nearest group to the cone's cells whose
# cells of those kinds are all unused.
set centre [centre_of [list $error_flop $select_gate $hold_gate $data_flop]]
set found [nearest_group {flop SDFHx1_0 next AOI21x1_0 seen INVx1_0 read AO22x1_0} $centre]
if {$found eq ""} {
    error "no spare group has an unused flop, AOI21, inverter and AO22"
}
lassign $found best spares
set high [$block findNet ${best}_high]

# The reset is the copy of the core reset, at the polarity of the bypass mux's output, that
# is driven nearest the spare AOI21.
set reset ""
dict for {net polarity} [copies_of [pin_net [find_inst {u_core_reset\.u_bypass$}] Y]] {
    if {!$polarity || [llength [$net getBTerms]]} continue
    set gap [distance [location [[driver_of $net] getInst]] [location [dict get $spares next]]]
    if {$reset eq "" || $gap < $reset_gap} {
        set reset $net
        set reset_gap $gap
    }
}
puts [format "ECO reset [$reset getName], driven %.1f um from the AOI21" [microns $reset_gap]]

# RECONNECTION
dict for {role inst} $spares {
    release $inst
}

# Sticky copy: next = !rst & (seen | bist_error), on the flop's and bist_error's inverted outputs.
set flop [dict get $spares flop]
set seen_n [pin_net $flop QN]
set next_net [new_net u_reg_file.bist_error_seen_next]
reconnect [dict get $spares next] A1 $seen_n
reconnect [dict get $spares next] A2 $error_n
reconnect [dict get $spares next] B $reset
reconnect [dict get $spares next] Y $next_net
reconnect $flop D $next_net

# STATUS bit 5: the old read value, ORed with the copy where the STATUS select is asserted. The
# AO22's second term is closed by the group's high tie.
set seen_net [new_net u_reg_file.bist_error_seen]
reconnect [dict get $spares seen] A $seen_n
reconnect [dict get $spares seen] Y $seen_net

set read_net [new_net u_reg_file.status_read_5]
reconnect [dict get $spares read] A1 $select
reconnect [dict get $spares read] A2 $seen_net
reconnect [dict get $spares read] B1 $old_value
reconnect [dict get $spares read] B2 $high
reconnect [dict get $spares read] Y $read_net
reconnect $hold_gate [[$value_pin getMTerm] getName] $read_net

# DESIGN REVISION
set_revision $env(REVISION)
restore_holds

# CELLS AND ROUTING
check_cells_unchanged $start_cells
reroute_touched
global_route -end_incremental
detailed_route -output_drc $build_dir/15_metal_eco_drc.rpt {*}$route_options -verbose 1
check_antennas -report_file $build_dir/15_metal_eco_antenna.rpt
report_cell_changes $start_cells routed

save_stage 15_metal_eco

set layout_dir $env(LAYOUT_DIR)
file mkdir $layout_dir
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
