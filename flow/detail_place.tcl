source flow/settings.tcl
source flow/common.tcl

open_stage 8_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ELECTRICAL REPAIR
# Every switching port gets its own buffer. The new scan nets, scan_en and the other wide nets
# get buffer trees before the cells are made legal.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, so the test pins get theirs by hand, next
# to the pin.
foreach port {scan_en test_mode} {
    set pin [[ord::get_db_block] findBTerm $port]
    lassign [$pin getFirstPinLocation] status x y
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_port \
        -location [list [microns $x] [microns $y]]
}

# Later repairs would size or take out the port buffers, and sign-off wants a buffer at each port.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "PORTS [llength $port_buffers] port buffers kept"
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# Every cell now sits on a rail.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 9_detail_place

# The scan-inserted netlist without the taps, for the equivalence check against the RTL.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/9_detail_place.v
