# REVISION BITS
# Each revision bit's net leaves one of its pair of tie cells, which the timer would take as a
# constant, leaving untimed the read paths that the other value opens. Both cells' outputs are
# declared unknown, so the paths of either value are timed and a change of revision in metal opens
# none that sign-off has not seen.
set revision_ties [get_pins -quiet {*u_revision.g_bit*.u_high/H *u_revision.g_bit*.u_low/L}]
if {[llength $revision_ties] != 8} {
    error "revision.sdc: [llength $revision_ties] revision tie outputs found, not 8"
}
set_logic_dc $revision_ties
