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
set pin_end_keepout 4.044        ;# um, the first track at or past 4 um on M4 and M5

# PLACEMENT
# The cells fill 62.05% of the free rows, so the placer's target must lie above that.
set place_density 0.66

# CLOCK TREE
# The first layout clocked bank 1's register file read port 32.5 ps after its capture flops once
# routed, with its tap balanced before the tree's repairs.
set clock_macro_balance 1
set clock_macro_rebalance 1

# POST-ROUTE ECO
# Sign-off read the shift-mode hold from reg_clk's request fields into the BIST start flop 3.4 ps
# below the flow's own figure (+10.0 against +13.4 ps), so the ECO repairs to 16 ps.
set eco_hold_margin 16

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

# The banks fill most of both legs, so a clearance of 6 um kept every group out of their channels,
# whose cells were then the farthest: the 95th percentile came to 20 to 21 um at a pitch of 27.99
# um and 19 to 20 um at 20.99 um. Just outside the 2 um halo, groups pushed off a bank can take
# sites in its channel.
set spare_macro_clearance 2.5    ;# um

# The open grid leaves no cell farther than 27.99 / sqrt(2) = 19.8 um from a group, and its 95th
# percentile is 16.8 um.
set spare_distance_worst 48.0    ;# um
set spare_distance_p95 18.0      ;# um

# The revision's tie cells stand together at the register file's first group.
set revision_place u_reg_file

set spare_hot_units {
    u_reg_file  2
    u_selector  2
    u_sequencer 2
    u_capture   2
}

# The register port's own side (u_reg_if and the handshake synchronizers, 59 flops on reg_clk) gets
# one group of its own, with two flops clocked by reg_clk and a few gates, tied as in the main group.
# The stage puts it at the reg_clk flop nearest the centroid of all reg_clk flops, and its flops
# head chain 0 with the other reg_clk flops, ahead of the lockup latch. It is not counted in the grid
# or its distance bounds.
set spare_reg_group {
    SDFHx1_ASAP7_75t_R  2 low
    INVx1_ASAP7_75t_R   2 low
    BUFx2_ASAP7_75t_R   1 low
    NAND2x1_ASAP7_75t_R 1 high
    NOR2x1_ASAP7_75t_R  1 low
    AO22x1_ASAP7_75t_R  1 low
    TIEHIx1_ASAP7_75t_R 1 -
    TIELOx1_ASAP7_75t_R 1 -
}

# The spare check holds every cell of the group to this distance from the nearest reg_clk flop. In
# the first layout with the group the 59 reg_clk flops stood in a strip along the south edge (x 9.7
# to 67.6 um, y 1.2 to 3.9 um, at most 7.8 um between neighbours), and the group's ten cells lay
# within 1.4 um of one. 10 um leaves room for the group's spread and for the flops' moves between
# the stage's trial placement and the real one, and fails a group that has left that strip.
set spare_reg_distance 10.0      ;# um
