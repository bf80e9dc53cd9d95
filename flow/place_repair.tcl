source flow/settings.tcl
source flow/common.tcl

open_stage 9_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew and capacitance keep a margin for the routed wires, which are longer than the estimate.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# Clocks are still ideal here, and the tree's own skew is left for the repair after it.
repair_timing -setup -setup_margin $place_setup_margin
report_vt_share

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement

save_stage 10_place_repair
