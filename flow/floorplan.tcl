source flow/settings.tcl
source flow/common.tcl

read_libraries
read_verilog $netlist
link_design corby_ra
read_constraints
set block [ord::get_db_block]

# AREA OF THE L
# Flops are counted at the size of their scan twins, which replace them after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The west leg must hold two banks stacked above the hub, so the half side has a floor. A layout
# that keeps an earlier outline, or is given a smaller one, takes the half side as set instead.
if {$outline_half ne ""} {
    set half $outline_half
} else {
    set l_area [expr {($cell_area + $macro_area) / $utilization}]
    set bank_height [microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
    set least_half [expr {$macro_halo + 2 * $bank_height + $bank_gap}]
    set half [expr {max(sqrt($l_area * 4.0 / 3.0) / 2.0, $least_half)}]
    set half [expr {ceil($half / $row_height) * $row_height}]
}
set core_side [expr {2 * $half}]
set die_side [expr {$core_side + 2 * $core_margin}]
set middle [expr {$core_margin + $half}]
set l_area [expr {3.0 * $half * $half}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, L %.0f um2, box %.3f um, half %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $l_area $die_side $half [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# DIE AND ROWS
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# NORTHEAST QUARTER
# Rows above the middle stop at the middle, and so does the last row below it, whose top rail
# would otherwise run along the edge of the quarter with no strap to feed it. The quarter is
# then closed to placement and to every routing layer, so that no cell, strap, pin or wire enters it.
set middle_dbu [dbu $middle]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $middle_dbu} continue
    set name [$row getName]
    set row_site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [expr {($middle_dbu - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient $direction $sites $spacing
}

set die_dbu [dbu $die_side]
odb::dbBlockage_create $block $middle_dbu $middle_dbu $die_dbu $die_dbu
foreach name $routing_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer $middle_dbu $middle_dbu $die_dbu $die_dbu
}

save_stage 1_floorplan
