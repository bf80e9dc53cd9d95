# REVISION BITS
# Each revision bit's net leaves one of its pair of tie cells, which the timer would take as a
# constant, leaving untimed the read paths that the other value opens. Both cells' outputs are
# declared unknown, so the paths of either value are timed and a change of revision in metal opens
# none that sign-off has not seen.
set revision_ties [get_pins -quiet {*u_revision.g_bit*.u_high/H *u_revision.g_bit*.u_low/L}]
if {[llength $revision_ties] != 8} {
    error "revision.sdc: [llength $revision_ties] revision tie outputs found, not 8"
}

# The layout's timer keeps a tie cell's value on the input pins of its net even when the tie output
# is unknown, so the read mux inputs on the bits' nets are declared unknown as well.
set revision_loads {}
foreach tie $revision_ties {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $tie] -filter "direction == input"] {
        lappend revision_loads $pin
    }
}
if {[llength $revision_loads] < 4} {
    error "revision.sdc: the revision nets load [llength $revision_loads] pins, fewer than their 4 bits"
}

# Tie outputs and read mux inputs unknown
set_logic_dc [concat $revision_ties $revision_loads]
