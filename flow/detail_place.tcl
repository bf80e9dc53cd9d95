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
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement

save_stage 9_detail_place
