source flow/settings.tcl
source flow/common.tcl

# The counter's cones come from the synthesis of the patched register file alone (eco_cells). The
# read path gets an OR term at each rdata flop's data pin, because the old read value is 0 at
# 0x001C and in ID bits 15:12, so the old mux stays as it is. No start cell moves or goes.
read_libraries slow
read_db $env(START_DB)
source $env(ECO_CONE)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

source eco/unrepairable/options.tcl

# Fill makes way, and the global router follows every change from here on.
remove_fillers
global_route -start_incremental

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

# Names in the database escape their brackets; patterns here are regular expressions on the
# names without the escapes.
proc plain {name} {
    string map {\\ {}} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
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

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START CELLS
set start_cells [cell_snapshot]

# AREA OF THE REGISTER FILE
# New cells start at the centre of the register file's flops.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match {u_reg_file.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [location $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
puts "ECO register file centre ([microns [lindex $centre 0]], [microns [lindex $centre 1]]) um over $count flops"

# SOURCES OF THE MODULE'S INPUTS
# Each input is taken from the buffered copy of its signal whose driver lies nearest the register
# file. A copy is any net reached from the source through non-inverting buffers, port nets aside.
proc buffered_copies {net} {
    set copies {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [$net getBTerms]] == 0} {
            lappend copies $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $queue && $out ni $copies} {
                lappend queue $out
            }
        }
    }
    return $copies
}

proc nearest_copy {net} {
    set best ""
    set best_distance 0
    foreach copy [buffered_copies $net] {
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set gap [distance [location [$driver getInst]] $::centre]
        if {$best eq "" || $gap < $best_distance} {
            set best $copy
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no driven copy of [$net getName]"
    }
    return $best
}

# The port-side nets: sol_valid and sol_data are read ahead of their output buffers.
proc port_source {port} {
    set net [$::block findNet $port]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        return [pin_net [$driver getInst] A]
    }
    return $net
}

set input_nets [dict create \
    rst [nearest_copy [pin_net [find_inst {u_core_reset\.u_bypass$}] Y]] \
    sol_valid [nearest_copy [port_source sol_valid]] \
    sol_ready [nearest_copy [port_source sol_ready]] \
    {sol_status[0]} [nearest_copy [port_source {sol_data[0]}]] \
    {sol_status[1]} [nearest_copy [port_source {sol_data[1]}]]]
foreach name $eco_inputs {
    if {![dict exists $input_nets $name]} {
        error "no source for the module input $name"
    }
    puts "ECO input $name from [[dict get $input_nets $name] getName]"
}

# NEW CELLS OF THE CONES
# Registers keep the synthesis names under u_reg_file. and become scan flops; other cells and
# nets are named eco_ and the module's net name.
set new_insts {}
set new_flops {}
set touched_nets {}
set nets [dict create]
proc eco_net {name} {
    global nets block input_nets
    if {[dict exists $input_nets $name]} {
        return [dict get $input_nets $name]
    }
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block "u_reg_file.eco[string trim $name _]"]
    }
    return [dict get $nets $name]
}

foreach cell $eco_cells {
    lassign $cell name cell_master pins
    if {[string match DFF* $cell_master]} {
        set inst [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_R] [escaped "u_reg_file.$name"]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block [master $cell_master] "u_reg_file.eco[string trim $name _]"]
    }
    lappend new_insts $inst
    foreach {pin net} $pins {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [eco_net $net]
        if {[dict exists $input_nets $net]} {
            lappend touched_nets [dict get $input_nets $net]
        }
    }
}

# READ PATH
# serve_read is the service of a read (request synchronized, acknowledge low, no core reset, no
# write), taken from the flops' inverted outputs.
set counter [dict create]
foreach flop $new_flops {
    if {[regexp {^u_reg_file\.unrepairable\[(\d+)\]} [plain [$flop getName]] -> bit]} {
        dict set counter $bit [pin_net $flop QN]
    }
}
if {[dict size $counter] != 32} {
    error "[dict size $counter] counter bits found"
}

set patch_count 0
proc gate {cell_master inputs} {
    global block new_insts touched_nets patch_count
    set inst [odb::dbInst_create $block [master $cell_master] "u_reg_file.eco_read_$patch_count"]
    set out [odb::dbNet_create $block "u_reg_file.eco_read_net_$patch_count"]
    incr patch_count
    lappend new_insts $inst
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
    [$inst findITerm Y] connect $out
    return $out
}

set address_n {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address_n [pin_net [find_inst "u_reg_if\\.req_addr\\\[$bit\\\]\\$"] QN]
}
set write_n [pin_net [find_inst {u_reg_if\.req_we\$}] QN]
set synced_n [pin_net [find_inst {u_reg_file\.u_req_sync\.q\$}] QN]
set ack_n [pin_net [find_inst {u_reg_file\.ack_level\$}] QN]
set reset [dict get $input_nets rst]

set low_0 [gate AND4x1_ASAP7_75t_R [list A [lindex $address_n 0] B [lindex $address_n 1] C [lindex $address_n 5] D [lindex $address_n 6]]]
set low_1 [gate AND4x1_ASAP7_75t_R [list A [lindex $address_n 7] B [lindex $address_n 8] C [lindex $address_n 9] D [lindex $address_n 10]]]
set low_2 [gate AND5x1_ASAP7_75t_R [list A [lindex $address_n 11] B [lindex $address_n 12] C [lindex $address_n 13] D [lindex $address_n 14] E [lindex $address_n 15]]]
set high_234 [gate NOR3x1_ASAP7_75t_R [list A [lindex $address_n 2] B [lindex $address_n 3] C [lindex $address_n 4]]]
set low_234 [gate AND3x1_ASAP7_75t_R [list A [lindex $address_n 2] B [lindex $address_n 3] C [lindex $address_n 4]]]
set live [gate NOR2x1_ASAP7_75t_R [list A $synced_n B $reset]]
set serve_read [gate AND3x1_ASAP7_75t_R [list A $live B $ack_n C $write_n]]
set common [gate AND4x1_ASAP7_75t_R [list A $low_0 B $low_1 C $low_2 D $serve_read]]
set select_count_n [gate NAND2x1_ASAP7_75t_R [list A $common B $high_234]]
set select_id [gate AND2x2_ASAP7_75t_R [list A $common B $low_234]]

for {set bit 0} {$bit < 32} {incr bit} {
    set flop [find_inst "u_reg_file\\.rdata\\\[$bit\\\]\\$"]
    set data_pin [$flop findITerm D]
    set old_data [$data_pin getNet]
    set term [gate NOR2x1_ASAP7_75t_R [list A $select_count_n B [dict get $counter $bit]]]
    if {$bit == 12} {
        set new_data [gate OR3x1_ASAP7_75t_R [list A $old_data B $term C $select_id]]
    } else {
        set new_data [gate OR2x2_ASAP7_75t_R [list A $old_data B $term]]
    }
    $data_pin disconnect
    $data_pin connect $new_data
}

# FIRST PLACES
# Every new cell starts at the register file's centre and then moves, a few times over, to the
# mean place of the pins on its nets.
foreach inst $new_insts {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
}
proc pin_place {iterm} {
    location [$iterm getInst]
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_place $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

# CLOCK AND SCAN
# Each new flop joins the scan chain behind the nearest core_clk flop that feeds another core_clk
# flop's scan input, and keeps that neighbour's scan enable net. It hangs on the neighbour's leaf
# of the core_clk tree, so the shift path between them sees no skew, or on the nearest leaf where
# the neighbour sits behind a clock gate.
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_core_clk$} [$net getName]]} {
        lappend leaves [list $net [location [[$net getFirstOutput] getInst]]]
    }
}
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $start_cells [$inst getName]] == 0} continue
    if {[string match *reg_clk* [[pin_net $inst CLK] getName]] || [regexp {sync\.meta} [$inst getName]]} continue
    set out [pin_net $inst QN]
    foreach iterm [$out getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![string match *reg_clk* [[pin_net $next CLK] getName]]} {
            lappend links [list $inst $iterm [location $inst]]
        }
    }
}
puts "ECO [llength $leaves] core_clk leaf nets, [llength $links] scan links to choose from"

foreach flop $new_flops {
    set here [location $flop]
    set best ""
    foreach link $links {
        set gap [distance [lindex $link 2] $here]
        if {$best eq "" || $gap < $best_gap} {
            set best $link
            set best_gap $gap
        }
    }
    set links [lsearch -all -inline -not -exact $links $best]
    lassign $best previous next_si
    set chain_net [pin_net $previous QN]
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect [pin_net $previous SE]
    $next_si disconnect
    $next_si connect [pin_net $flop QN]
    lappend touched_nets $chain_net [pin_net $previous SE] [pin_net $flop QN]

    set leaf [pin_net $previous CLK]
    if {![regexp {^clknet_leaf_\d+_core_clk$} [$leaf getName]]} {
        set leaf ""
        foreach candidate $leaves {
            set gap [distance [lindex $candidate 1] $here]
            if {$leaf eq "" || $gap < $leaf_gap} {
                set leaf [lindex $candidate 0]
                set leaf_gap $gap
            }
        }
    }
    [$flop findITerm CLK] connect $leaf
    lappend touched_nets $leaf
    puts "ECO scan [$flop getName] after [$previous getName], before [[$next_si getInst] getName], clock [$leaf getName]"
}

# LEGAL PLACES
# Start cells are locked, so only the new cells are legalized.
legalize_new_cells $start_cells 1
global_connect
report_cell_changes $start_cells insert

# ROUTING
# Every net whose pins changed loses its wires and is routed again with the new nets.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO rerouted [llength $touched_nets] changed nets and [dict size $nets] + $patch_count new nets"
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/15_insert_drc.rpt {*}$eco_route_options -verbose 1
check_antennas -report_file $build_dir/15_insert_antenna.rpt
save_stage 15_insert
