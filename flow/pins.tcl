source flow/settings.tcl
source flow/common.tcl

open_stage 2_macros
set block [ord::get_db_block]
set die [microns [[$block getDieArea] xMax]]
set middle [expr {$die / 2.0}]

# Ports of a bus in ascending bit order, scalars as they are.
proc ports_of {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> bit
            lappend names [list [expr {[info exists bit] ? $bit : -1}] $name]
            unset -nocomplain bit
        }
    }
    lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

# Spreads ports evenly along one edge from one coordinate to another.
proc spread {names edge layer from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $::die $position] }
            south { set location [list $position 0] }
            north { set location [list $position $::die] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set low $pin_end_keepout
set high [expr {$middle - $pin_end_keepout}]

# FAIL STREAM
# The fail record enters the west edge of the hub, where capture sits, bit 0 lowest. A given pitch
# keeps the comparators' spacing on a smaller L, and the column then runs on past the middle.
set fail_ports [concat [ports_of fail_data*] [ports_of fail_valid] [ports_of fail_ready]]
set fail_high $high
if {$fail_pin_pitch ne ""} {
    set fail_high [expr {$low + ([llength $fail_ports] - 1) * $fail_pin_pitch}]
}
spread $fail_ports west $pin_layer_west $low $fail_high

# SOUTH EDGE
# Register port in the west part, clocks and resets below the hub, solution port in the east part.
# The core clock enters under the centroid of the L, where its tree is rooted.
set centroid [expr {$die * 5.0 / 12.0}]
set register_ports [concat [ports_of reg_req] [ports_of reg_we] [ports_of reg_addr*] [ports_of reg_wdata*] \
    [ports_of reg_ack] [ports_of reg_rdata*]]
spread $register_ports south $pin_layer_south $low [expr {$centroid - 6.0}]
spread {reg_clk reg_rst_n core_rst_n} south $pin_layer_south [expr {$centroid - 4.0}] [expr {$centroid - 1.0}]
spread {core_clk} south $pin_layer_south $centroid $centroid
spread [concat [ports_of sol_ready] [ports_of sol_valid] [ports_of sol_data*]] south $pin_layer_south \
    [expr {$middle + $pin_end_keepout}] [expr {$die - $pin_end_keepout}]

# SCAN AND TEST
# Only the north end of the west leg and the east end of the south leg carry no functional pins.
# Chains 0 to 5 start and end on the first, chains 6 to 11 on the second.
set north {}
set east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < $scan_chains / 2} {
        set north [concat $north $pair]
    } else {
        set east [concat $east $pair]
    }
}
spread [concat $north {scan_en test_mode}] north $pin_layer_north $low $high
spread $east east $pin_layer_east $low $high

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

save_stage 3_pins
