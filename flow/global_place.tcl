source flow/settings.tcl
source flow/common.tcl

open_stage [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "6_scan_swap"}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Timing-driven, against the clock tree still to be built. Pins and macros stay where they are.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
global_placement -timing_driven -virtual_cts -skip_io -density $place_density

# MACRO GATE
# An illegal macro stops the flow here, before any time is spent on repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name stands at [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    if {[$box xMax] > $middle && [$box yMax] > $middle} {
        error "macro $name enters the northeast quarter"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
    lappend placed_macros $inst
}
puts "GATE [llength $placed_macros] macros legal"

save_stage 7_global_place
