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

# QUERIES
# Names in the database escape their brackets; patterns here are regular expressions on the
# names without the escapes.
proc plain {name} {
    string map {\\ {}} $name
}

proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp "^$pattern" [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The net that NET buffers, through any number of buffers.
proc root_of {net} {
    while {[string match BUFx* [master_of [set driver [[driver_of $net] getInst]]]]} {
        set net [pin_net $driver A]
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every net reached from NET through buffers and inverters, with its polarity against NET
# (1 the same, 0 inverted).
proc copies_of {net} {
    set seen [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set polarity [dict get $seen $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            switch -glob -- [master_of $inst] {
                BUFx* { set next_polarity $polarity }
                INVx* { set next_polarity [expr {!$polarity}] }
                default continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ![dict exists $seen $out]} {
                dict set seen $out $next_polarity
                lappend queue $out
            }
        }
    }
    return $seen
}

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
proc reaches {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}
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
# cells of those kinds are all unused. A spare is unused while every input but the clock and scan
# pins is on its group's tie nets and its output drives nothing but the scan chain.
set centre_x 0
set centre_y 0
set anchors [list $error_flop $select_gate $hold_gate $data_flop]
foreach inst $anchors {
    lassign [location $inst] x y
    incr centre_x $x
    incr centre_y $y
}
set centre [list [expr {$centre_x / [llength $anchors]}] [expr {$centre_y / [llength $anchors]}]]

# A flop's output reaches the next scan input, through hold buffers on some links.
proc scan_only {net driver} {
    foreach other [$net getITerms] {
        if {$other eq $driver} continue
        set inst [$other getInst]
        if {[[$other getMTerm] getName] eq "SI"} continue
        if {![string match BUFx* [master_of $inst]]} {
            return 0
        }
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL" && ![scan_only [$out getNet] $out]} {
            return 0
        }
    }
    return 1
}

proc unused {inst group} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE SI}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni [list ${group}_high ${group}_low]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![scan_only [$iterm getNet] $iterm]} {
            return 0
        }
    }
    return 1
}

set kinds {flop SDFHx1_0 next AOI21x1_0 seen INVx1_0 read AO22x1_0}
set best ""
foreach tie [$block getInsts] {
    if {![regexp {^(spare_g\d+)_TIEHIx1_0$} [$tie getName] -> group]} continue
    set cells [dict create]
    foreach {role kind} $kinds {
        set inst [$block findInst ${group}_$kind]
        if {$inst eq "NULL" || ![unused $inst $group]} {
            set cells ""
            break
        }
        dict set cells $role $inst
    }
    if {$cells eq ""} continue
    set gap [distance [location $tie] $centre]
    if {$best eq "" || $gap < $best_gap} {
        set best $group
        set best_gap $gap
        set spares $cells
    }
}
if {$best eq ""} {
    error "no spare group has an unused flop, AOI21, inverter and AO22"
}
set high [$block findNet ${best}_high]
puts [format "ECO spare group %s, %.1f um from the cone's cells" $best [microns $best_gap]]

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
# Spare cells, their tie nets and the revision cells are dont_touch, which also bars a change of
# their pins. The hold is lifted for the edit and put back after it.
set touched_nets {}
set reconnected 0
set held {}
proc release {object} {
    global held
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc reconnect {inst pin net} {
    global touched_nets reconnected
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        lappend touched_nets $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        release $net
        $iterm connect $net
        lappend touched_nets $net
    }
    incr reconnected
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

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
# Each bit's net moves to the tie cell of the new value, and the other cell of the pair takes
# the net that the moved one held, so every pair keeps one cell on the bit and one spare.
set revision $env(REVISION)
proc revision_value {} {
    set value 0
    for {set bit 0} {$bit < 4} {incr bit} {
        set high [find_inst "u_reg_file\\.u_revision\\.g_bit\\\[$bit\\\]\\.u_high\$"]
        set net [[$high findITerm H] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return $value
}
set old_revision [revision_value]
for {set bit 0} {$bit < 4} {incr bit} {
    set high [find_inst "u_reg_file\\.u_revision\\.g_bit\\\[$bit\\\]\\.u_high\$"]
    set low [find_inst "u_reg_file\\.u_revision\\.g_bit\\\[$bit\\\]\\.u_low\$"]
    set high_net [[$high findITerm H] getNet]
    set low_net [[$low findITerm L] getNet]
    set wanted [expr {($revision >> $bit) & 1}]
    set driven [expr {($old_revision >> $bit) & 1}]
    if {$wanted == $driven} continue
    release $high
    release $low
    reconnect $high H $low_net
    reconnect $low L $high_net
}
set new_revision [revision_value]
puts "ECO revision $old_revision to $new_revision"
if {$new_revision != $revision} {
    error "the tie cells read revision $new_revision, not $revision"
}

foreach object [lsort -unique $held] {
    if {[string match *dbNet* $object] && [llength [$object getITerms]] == 0} continue
    $object setDoNotTouch 1
}

# CELLS
# Nothing may be added, moved, resized or removed.
report_cell_changes $start_cells metal
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
        [list [master_of $inst] {*}[$inst getLocation]]} {
        error "cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "the cell count changed"
}

# ROUTING
# Every net that gained or lost a pin loses its wires and is routed again.
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr rerouted
    }
}
puts "ECO pins reconnected $reconnected"
puts "ECO nets rerouted $rerouted of [llength $touched_nets] touched"
foreach net $touched_nets {
    puts "ECO net [$net getName] [llength [$net getITerms]] pins"
}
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
