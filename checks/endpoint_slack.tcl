source flow/settings.tcl
source flow/common.tcl

# Setup or hold slack at named endpoints of a routed database, with the parasitics that a sign-off
# run extracted from the same layout, one mode and one corner a session.
set corner $env(CORNER)
set mode $env(MODE)
read_libraries $corner
read_db $env(LAYOUT_DB)
read_spef $env(SIGNOFF_DIR)/parasitics/[dict get {slow SS fast FF} $corner].spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set kind [dict get {slow max fast min} $corner]
proc report_path {label path} {
    global mode corner kind
    if {$path eq ""} {
        puts [format "SLACK %s %s %s %s untimed" $mode $corner $kind $label]
        return
    }
    puts [format "SLACK %s %s %s %s %+.1f ps from %s to %s" $mode $corner $kind $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# NETS
# The worst path through each named net.
foreach name [expr {[info exists env(THROUGH)] ? $env(THROUGH) : {}}] {
    set nets [get_nets -quiet $name]
    if {[llength $nets] != 1} {
        error "[llength $nets] nets match $name"
    }
    report_path "through $name" [lindex [find_timing_paths -through $nets -path_delay $kind -group_path_count 1] 0]
}

# ENDPOINTS
foreach pattern [expr {[info exists env(ENDPOINTS)] ? $env(ENDPOINTS) : {}}] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $pattern]
    }
    if {[llength $pins] == 0} {
        error "no pin matches $pattern"
    }
    foreach pin $pins {
        report_path [get_full_name $pin] [lindex [find_timing_paths -to $pin -path_delay $kind -group_path_count 1] 0]
    }
}
