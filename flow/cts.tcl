source flow/settings.tcl
source flow/common.tcl

open_stage 10_place_repair {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and clock them well before their
# capture flops. Their clock pins are taken off the clock before the tree and joined to the
# register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "CTS [llength $macro_clock_pins] macro clock pins taken off the clock"

# TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

# Each macro clock pin gets a buffer of its own beside it, driven from the net that feeds the
# leaf buffer of the nearest capture flop of its collar. The macro then sits at the same level of
# the tree as the flop that takes its read data, and no leaf carries the macro's pin load.
set macro_buffer [[ord::get_db] findMaster $clock_macro_buffer]
foreach iterm $macro_clock_pins {
    set macro [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    regexp {^(u_bank\d)[./](u_[a-z]+)} [$macro getName] -> bank collar
    set pin_box [$iterm getBBox]
    set pin_x [microns [$pin_box xMin]]
    set pin_y [microns [$pin_box yMin]]
    set best ""
    set best_distance 1e9
    foreach inst [$block getInsts] {
        if {![string match "${bank}?${collar}?captured*" [$inst getName]]} continue
        lassign [centre_of $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no capture flop found for [$macro getName]"
    }
    set leaf [[[$best findITerm CLK] getNet] getFirstOutput]
    set parent [[$leaf getInst] findITerm A]
    if {$parent eq "NULL" || $parent eq ""} {
        error "the clock of [$best getName] has no buffer to branch from"
    }
    set name "clock_tap_${bank}_${collar}_$pin_name"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    [$buffer findITerm A] connect [$parent getNet]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Just outside the halo, on the pin side; legalization moves it onto a row.
    set side [expr {$pin_x < [microns [[$macro getBBox] xMin]] + 1.0 ? -1 : 1}]
    $buffer setLocation [dbu [expr {$pin_x + $side * ($macro_halo + 0.5)}]] [dbu $pin_y]
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s from %s beside %s" $name [[$parent getNet] getName] [$macro getName]]
}
global_connect
detailed_placement

# PORT BUDGETS
# The constraints are read again with the tree in place, so the port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# MACRO CLOCK BALANCE
# The nearest capture flop's branch can sit on a loaded or shallow part of the tree, so that its
# macro is clocked well off the mean of its collar's capture flops. With clock_macro_balance set,
# each such tap moves to the candidate net that brings its macro closest: the nets feeding the
# leaf buffers of the collar's capture flops, and the nets one level above them.
proc tap_offset {macro_pin flop_pins} {
    set sum 0.0
    foreach pin $flop_pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {[late_arrival $macro_pin] - $sum / [llength $flop_pins]}
}

proc balance_macro_taps {} {
    global macro_clock_pins block clock_report_macro
    foreach iterm $macro_clock_pins {
        set macro [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        regexp {^(u_bank\d)[./](u_[a-z]+)} [$macro getName] -> bank collar
        set macro_pin [get_pins "[$macro getName]/$pin_name"]
        set flop_pins [get_pins -of_objects [get_cells "${bank}?${collar}?captured*"] -filter "is_clock"]
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match "${bank}?${collar}?captured*" [$inst getName]]} continue
            set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$leaf eq "NULL" || $leaf eq ""} continue
            set above [[$leaf getInst] findITerm A]
            if {$above eq "NULL" || $above eq ""} continue
            dict set candidates [[$above getNet] getName] 1
            set upper [[$above getNet] getFirstOutput]
            if {$upper ne "NULL" && $upper ne "" && [[$upper getInst] findITerm A] ni {NULL ""}} {
                dict set candidates [[[[$upper getInst] findITerm A] getNet] getName] 1
            }
        }
        set offset [tap_offset $macro_pin $flop_pins]
        if {abs($offset) <= 0.5 * $clock_report_macro} continue
        set tap_input [[$block findInst "clock_tap_${bank}_${collar}_$pin_name"] findITerm A]
        set best [[$tap_input getNet] getName]
        set best_offset $offset
        foreach name [dict keys $candidates] {
            $tap_input disconnect
            $tap_input connect [$block findNet $name]
            estimate_parasitics -placement
            set trial [tap_offset $macro_pin $flop_pins]
            if {abs($trial) < abs($best_offset)} {
                set best $name
                set best_offset $trial
            }
        }
        $tap_input disconnect
        $tap_input connect [$block findNet $best]
        estimate_parasitics -placement
        puts [format "CTS %s/%s %+.1f ps from its capture flops, %+.1f ps from %s" [$macro getName] $pin_name \
            $offset $best_offset $best]
    }
}

if {$clock_macro_balance} {
    balance_macro_taps
}
report_clock_skew
report_clock_latency

# TIMING REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_main_modes $cts_setup_margin $hold_margin
report_vt_share

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# Repair and legalization move the taps and the leaf buffers round them, so a layout with
# clock_macro_rebalance set balances its macro taps once more on the final placement.
if {$clock_macro_rebalance} {
    estimate_parasitics -placement
    balance_macro_taps
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 11_cts
