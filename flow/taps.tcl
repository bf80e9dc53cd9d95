source flow/settings.tcl
source flow/common.tcl

open_stage 3_pins

# WELL TAPS
# Taps double as end caps. Row pieces too short for a tap are dropped, beside macros too.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
