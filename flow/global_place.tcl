source flow/settings.tcl
source flow/common.tcl

open_stage 6_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Timing-driven, against the clock tree still to be built. Pins and macros stay where they are.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
global_placement -timing_driven -virtual_cts -skip_io -density $place_density

save_stage 7_global_place
