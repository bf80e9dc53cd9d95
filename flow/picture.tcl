source flow/settings.tcl

read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $env(PICTURE_DEF)

# The placed picture shows cells, macros, pins and the M7 straps, with the rails and lower straps
# left out, since at this scale they cover everything. The routed one shows the signal wires on
# every layer and leaves out the supply nets.
set options {}
if {$env(PICTURE_KIND) eq "placed"} {
    foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
        lappend options -display_option [list "Layers/$layer" false]
    }
} else {
    foreach nets {Power Ground} {
        lappend options -display_option [list "Nets/$nets" false]
    }
}
# Microns a pixel; the README's small picture uses a coarser one.
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $env(PICTURE)
