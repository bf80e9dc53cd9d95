# RELEASE 1.5 SETTINGS
# Sourced last by flow/settings.tcl for the compact derivative: only what differs from release 1.0.

# CONSTRAINTS
# Every revision bit is timed at either value, so that a change of the revision in metal opens no
# path that sign-off has not timed.
set extra_constraints constraints/revision.sdc

# FLOORPLAN
# The half side is the target: 311 rows, so a die of 170.10 um and a box of 28,934 um2. Utilization
# is then a reported figure, not a start target.
set outline_half 83.97
set utilization {}
set bank_rows 1
set fail_pin_pitch 0.8695        ;# um, release 1.0's spacing at the comparators

# CLOCK TREE
# The first layout clocked bank 1's register file read port 32.5 ps after its capture flops once
# routed, with its tap balanced before the tree's repairs.
set clock_macro_balance 1
set clock_macro_rebalance 1

# SPARE CELLS
# Release 1.3's group, grid and hot units, with a pitch derived from the half side.
set spare_group {
    SDFHx1_ASAP7_75t_R  2 low
    INVx1_ASAP7_75t_R   2 low
    INVx3_ASAP7_75t_R   1 low
    BUFx2_ASAP7_75t_R   1 low
    BUFx4_ASAP7_75t_R   1 low
    NAND2x1_ASAP7_75t_R 2 high
    NAND3x1_ASAP7_75t_R 1 high
    NOR2x1_ASAP7_75t_R  2 low
    NOR3x1_ASAP7_75t_R  1 low
    AOI21x1_ASAP7_75t_R 1 high
    AOI22x1_ASAP7_75t_R 1 high
    OAI21x1_ASAP7_75t_R 1 low
    OAI22x1_ASAP7_75t_R 1 low
    XOR2x1_ASAP7_75t_R  1 low
    XNOR2x1_ASAP7_75t_R 1 low
    AO22x1_ASAP7_75t_R  1 low
    TIEHIx1_ASAP7_75t_R 1 -
    TIELOx1_ASAP7_75t_R 1 -
}
set spare_pitch 26.0             ;# um, unused while spare_lines is set
set spare_lines 3                ;# a pitch of 83.97 / 3 = 27.99 um
set spare_macro_clearance 6.0    ;# um, more than half of a bank's 10 um channel

# The open grid leaves no cell farther than 27.99 / sqrt(2) = 19.8 um from a group, and its 95th
# percentile is 16.8 um.
set spare_distance_worst 48.0    ;# um
set spare_distance_p95 18.0      ;# um

set spare_hot_units {
    u_reg_file  2
    u_selector  2
    u_sequencer 2
    u_capture   2
}
