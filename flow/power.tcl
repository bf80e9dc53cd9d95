source flow/settings.tcl
source flow/common.tcl

open_stage 4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails, doubled on M2 for the via stack, M5 and M6 straps, and M7 straps that are the block's
# supply pins. M8 and M9 belong to the chip top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.256 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays put cuts 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro. M5 straps cross them and meet the core M6.
# Its halo stays small, because the core straps must still reach the rails that end at the row cut.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch [expr {$m5_pitch / 4}] -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The grid itself must hang together before any cell sits on it.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 5_power
