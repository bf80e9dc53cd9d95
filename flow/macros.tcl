source flow/settings.tcl
source flow/common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set middle [expr {[microns [[$block getDieArea] xMax]] / 2.0}]

# Every macro of a bank is found by its master and the bank's instance path.
proc bank_macro {bank master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "u_bank${bank}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "bank $bank has [llength $found] instances of $master"
    }
    return [lindex $found 0]
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    list [microns [$cell getWidth]] [microns [$cell getHeight]]
}

lassign [size_of fakeram_256x64] map_width bank_height
lassign [size_of fakeram7_256x32] address_width
lassign [size_of fakeram7_64x28] spare_column_width spare_column_height
lassign [size_of fakeregfile_64x64] spare_row_width spare_row_height

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# WEST LEG
# Banks 2 and 3 stand one above the other against the inner edge. The map RAM is mirrored so that
# both big RAMs face the channel. The spare-row and spare-column RAMs stand on the map RAM's
# west side with their pins towards the analyzers of the leg.
if {!$bank_rows} {
    foreach bank {2 3} level {0 1} {
        set y [expr {$middle + $macro_halo + $level * ($bank_height + $bank_gap)}]
        set address_x [expr {$middle - $edge_gap - $address_width}]
        set map_x [expr {$address_x - $bank_channel - $map_width}]
        put [bank_macro $bank fakeram7_256x32] $address_x $y R0
        put [bank_macro $bank fakeram_256x64] $map_x $y MY
        put [bank_macro $bank fakeregfile_64x64] [expr {$map_x - $macro_halo - $spare_row_width}] $y R0
        put [bank_macro $bank fakeram7_64x28] [expr {$map_x - $macro_halo - $spare_column_width}] \
            [expr {$y + $spare_row_height + $macro_halo}] R0
    }
}

# A smaller L has no room for two banks stacked, so banks 2 and 3 stand side by side, bank 2
# against the inner edge, with their big RAMs next to the hub. The channel runs on above the bank
# between the spare-column RAM, over the map RAM, and the register file, over the address RAM, as
# in the south leg turned upside down.
if {$bank_rows} {
    set address_x [expr {$middle - $edge_gap - $address_width}]
    set y [expr {$middle + $macro_halo}]
    set upper_y [expr {$y + $bank_height + $macro_halo}]
    foreach bank {2 3} {
        set map_x [expr {$address_x - $bank_channel - $map_width}]
        put [bank_macro $bank fakeram7_256x32] $address_x $y R0
        put [bank_macro $bank fakeram_256x64] $map_x $y MY
        put [bank_macro $bank fakeregfile_64x64] $address_x $upper_y R0
        put [bank_macro $bank fakeram7_64x28] [expr {$map_x + $map_width - $spare_column_width}] $upper_y MY
        set address_x [expr {$map_x - $bank_gap - $address_width}]
    }
}

# SOUTH LEG
# Banks 0 and 1 stand side by side against the inner edge, bank 0 next to the hub. The channel
# runs on below the bank between the spare-column RAM, under the map RAM, and the register file,
# under the address RAM, so all four collars of a bank share it.
set map_x [expr {$middle + $macro_halo}]
set y [expr {$middle - $edge_gap - $bank_height}]
set banks [expr {$bank_rows ? 1 : {0 1}}]
foreach bank $banks {
    if {$bank_rows} {
        set map_x [expr {$middle + $macro_halo + $address_width + $bank_channel + $map_width + $bank_gap}]
    }
    set address_x [expr {$map_x + $map_width + $bank_channel}]
    put [bank_macro $bank fakeram_256x64] $map_x $y MY
    put [bank_macro $bank fakeram7_256x32] $address_x $y R0
    put [bank_macro $bank fakeregfile_64x64] $address_x [expr {$y - $macro_halo - $spare_row_height}] R0
    put [bank_macro $bank fakeram7_64x28] [expr {$map_x + $map_width - $spare_column_width}] \
        [expr {$y - $macro_halo - $spare_column_height}] MY
    set map_x [expr {$address_x + $address_width + $bank_gap}]
}

# In the smaller L the south leg's lower strip is too thin for the hub's wires to bank 1, so bank 0
# is the mirror image of bank 1. Its address RAM stands next to the hub, and the two map RAMs
# stand together with their spare-column RAMs alone under them, which leaves rows and M2 to M4
# free under both for the way from the hub to bank 1. Bank 0's register file stands in the hub's
# southeast corner with its pins towards the channel's mouth, so that the way enters the leg
# under the address RAM.
if {$bank_rows} {
    set address_x [expr {$middle + $macro_halo}]
    set map_x [expr {$address_x + $address_width + $bank_channel}]
    put [bank_macro 0 fakeram7_256x32] $address_x $y MY
    put [bank_macro 0 fakeram_256x64] $map_x $y R0
    put [bank_macro 0 fakeregfile_64x64] [expr {$middle - $edge_gap - $spare_row_width}] \
        [microns [[$block getCoreArea] yMin]] MY
    put [bank_macro 0 fakeram7_64x28] $map_x [expr {$y - $macro_halo - $spare_column_height}] R0
}

# Every macro must lie inside the core and outside the northeast quarter.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMax] > [dbu $middle] && [$box yMax] > [dbu $middle])} {
        error "macro [$inst getName] lies outside the L"
    }
}

# KEEP-OUTS
# Rows stop a halo short of every macro. The halo also keeps standard cells off the macro pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "MACRO %-32s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage 2_macros
