# RELEASE 1.3 SETTINGS
# Sourced last by flow/settings.tcl for release 1.3: only what differs from release 1.0.

# FLOORPLAN
# Release 1.0's outline (a 184.68 um box, core 1.08 um inside), which the spares and release 1.1's
# cells would otherwise grow by a row or two, moving every pin with it.
set outline_half 91.26

# CLOCK TREE
# The first layout of 1.3 clocked u_bank1's register file 31 to 32 ps after its capture flops, as
# the grade's first layout did.
set clock_macro_balance 1

# SPARE CELLS
# One group is the stock for a small change of function near it. Each entry is a master, its count
# in the group and the tie cell of the group that holds its inputs. NAND and AOI inputs are tied
# high and the rest low, so each tie drives about half the inputs. AO22 with a spare inverter on
# its select makes the 2:1 mux that the library lacks.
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
set spare_pitch 26.0             ;# um between grid groups
set spare_lines {}               ;# grid lines a half side, which then sets the pitch
set spare_macro_clearance 6.0    ;# um, more than half of a bank's 10 um channel

# Bounds of the spare check on the distance from a standard cell to the nearest spare of each kind.
# The grid alone leaves no cell farther than 26 / sqrt(2) = 18.4 um from a group, and its 95th
# percentile is 15.6 um. The channels closed to spares are farther: the middle of the west leg's bank
# channel lies about 44 um from the nearest group.
set spare_distance_worst 48.0    ;# um
set spare_distance_p95 18.0      ;# um

# The register port's read path, the selector, the sequencer's control and capture each get
# extra groups at the centres of their flops, because a late change of function is likeliest there.
set spare_hot_units {
    u_reg_file  2
    u_selector  2
    u_sequencer 2
    u_capture   2
}
