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

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 11_cts
