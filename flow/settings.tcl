# PATHS
set platform $env(FLOW_HOME)/platforms/asap7
set build_dir $env(FLOW_DIR)
set netlist $env(NETLIST)
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeregfile_64x64}
set vts {RVT LVT SLVT}
set site asap7sc7p5t

# CONSTRAINTS
set extra_constraints {}         ;# SDC files read after each mode's own

# FLOORPLAN
# The L is the box less its northeast quarter, which belongs to the timing generator.
set utilization 0.54
set utilization_tolerance 0.03  ;# repair and taps add cells after the floorplan
set core_margin 1.08             ;# four rows between die and core edge
set outline_half {}              ;# um, half the core side when given; sized from the cells when empty
set fail_pin_pitch {}            ;# um between fail_ pins from the south keep-out; spread to the middle when empty
set bank_rows 0                  ;# 0: west leg banks stacked against the inner edge; 1: side by side in each leg
set row_height 0.270
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set signal_layers M2-M7
set clock_layers M4-M7

# MACROS
set macro_halo 2.0               ;# rows kept clear round every macro
set bank_channel 10.0            ;# between a bank's map and address RAMs, for their collars
set bank_gap 2.0                 ;# between neighbouring banks
set edge_gap 2.0                 ;# between a bank and the inner edge of the L

# PINS
set pin_layer_west M4
set pin_layer_south M5
set pin_layer_north M5
set pin_layer_east M4
set pin_end_keepout 4.0          ;# no pin this close to a corner of the L

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 2.7
set m7_width 0.544
set m7_pitch 10.8
set tap_distance 25

# PLACEMENT
set place_density 0.62
set slew_margin 20               ;# percent of each limit
set cap_margin 10
set place_setup_margin 20        ;# ps, for the wires and skew to come

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_wire_layer M5          ;# the platform's clock estimate is 51 ohm/um, M5 has 19
set clock_max_skew 25            ;# ps, inside the 30 ps that port registers may spread
set clock_sink_slew 50           ;# ps at SS, for 60 ps at TT
set cts_setup_margin 10          ;# ps
set hold_margin 10               ;# ps, for timing flat with the chip top
set hold_free_inputs {}          ;# input ports whose stems take no hold buffer
set clock_report_skew 50         ;# ps over all flops of a clock, gated ones included
set clock_report_macro 30        ;# ps between an SRAM clock pin and its capture flops
set clock_macro_balance 0        ;# move macro taps whose macro misses its flops by half that
set clock_macro_rebalance 0      ;# and once more after the tree's repairs

# ROUTING
set route_adjustment 0.25        ;# share of each layer's tracks held back at global route
set route_time_limit 2400        ;# s of detailed routing before the router gives up
set route_hold_margin 20         ;# ps, global-route estimates read FF hold about 8 ps high
set fill_cells {}                ;# each threshold, so that fill can match the implant beside it
foreach vt {R L SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# POST-ROUTE ECO
set eco_hold_margin 13           ;# ps, the hold margin plus the 1 to 2 ps by which sign-off read hold below the flow

# SCAN
set scan_chains 12
set chain_tolerance 0.05

# SPEED GRADE
# FLOW_OVERRIDES names a file that sets again what a speed grade changes; without it the values
# above are release 1.0's.
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}
