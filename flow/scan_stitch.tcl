source flow/settings.tcl
source flow/common.tcl

open_stage 7_global_place
set block [ord::get_db_block]
set die [microns [[$block getDieArea] xMax]]

# CLOCK OF EACH FLOP
# Follow the clock pin's net back through buffers, inverters and clock gates to a port.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        set input [expr {[$gate findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reg_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
        reg_clk  { lappend reg_flops $inst }
        core_clk { lappend core_flops $inst }
        default  { error "no clock port found for [$inst getName]" }
    }
}

# ORDER BY PLACE
# A serpentine through bands 10 um high, from the north end of the west leg down to the south
# edge, so that neighbours in a chain are neighbours on the die.
set band 10.0
proc by_place {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {int(($::die - $y) / $::band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}
set reg_flops [by_place $reg_flops]
set core_flops [by_place $core_flops]

# CHAINS
# Chain 0 starts with the reg_clk flops, and every chain gets the same number of flops.
set reg_count [llength $reg_flops]
puts "SCAN $reg_count reg_clk flops and [llength $core_flops] core_clk flops"
set total [expr {$reg_count + [llength $core_flops]}]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $scan_chains - $reg_count - 1}]
    set members [lrange $core_flops $first $last]
    set first [expr {$last + 1}]
    if {$chain == 0} {
        set members [concat $reg_flops $members]
    }

    # A chain must not end on a synchronizer's first stage (meta in a corby_sync wrapper), whose
    # output the crossing check would then see leave the block. Such a tail trades places with the
    # flop before it.
    set tail [expr {[llength $members] - 1}]
    if {[regexp {sync\.meta} [[lindex $members $tail] getName]]} {
        set members [lreplace $members [expr {$tail - 1}] $tail [lindex $members $tail] [lindex $members [expr {$tail - 1}]]]
    }
    lappend chains $members
}

# STITCH
# SDFH has only QN, so every link inverts, and the test patterns allow for it.
proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Q]
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [$block findNet "scan_in\[$chain\]"]
    set position 0
    foreach flop $members {
        # A lockup latch, open while reg_clk is low, hands the last reg_clk flop on to the first
        # core_clk flop half a reg_clk cycle later, so the skew between the domains can't break hold.
        if {$chain == 0 && $position == $reg_count && $reg_count > 0} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup]
            set near [[lindex $members [expr {$position - 1}]] getBBox]
            $latch setLocation [$near xMin] [$near yMin]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [$block findNet reg_clk]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_q]
            [$latch findITerm Q] connect $previous
        }
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        incr position
    }

    # The RTL ties scan_out low through a buffer a port. The buffer now takes the last flop.
    set buffer [[[$block findNet "scan_out\[$chain\]"] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $previous
    puts [format "CHAIN %2d %5d flops from %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# The tie cell that held the outputs low now drives nothing.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
    }
}

global_connect

save_stage 8_scan_stitch
