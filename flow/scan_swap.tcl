source flow/settings.tcl
source flow/common.tcl

open_stage 5_power
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# FLOP SWAP
# Every DFFHQN flop becomes the SDFH of the same drive and threshold. The scan flop has extra
# pins, so the instance is made anew under its old name and joined to the same nets. SDFH has
# only QN, like the flop it replaces, so the stored value keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "SCAN swapped $swapped flops, $left plain flops left"
if {$left > 0} {
    error "$left flops have no scan twin"
}
global_connect

save_stage 6_scan_swap
