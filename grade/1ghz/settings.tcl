# RELEASE 1.2 SETTINGS
# Sourced last by flow/settings.tcl for the 1 GHz grade: only what differs from release 1.0.

# CLOCK TREE
# The first grade layout clocked u_bank1's register file 37 ps after its capture flops.
set clock_macro_balance 1

# The third grade layout had 104 ps of hold buffers on fail_data[48]'s stem, on the way to the
# malformed-record check; the short branches into buffer_data needed them, not the check.
set hold_free_inputs {fail_data*}

# FLOORPLAN
# Release 1.0's outline (a 184.68 um box, core 1.08 um inside), which the grade's larger synthesis
# would otherwise grow by two rows, moving every pin with it.
set outline_half 91.26
