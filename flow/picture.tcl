source flow/settings.tcl

read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $env(PICTURE_DEF)

# The placed picture keeps M4 alone, where the macros' obstructions fill their outlines and the
# west and east pins sit, so the cells' density shows between them. The routed one keeps M4, M6
# and M7, one colour each; with every layer drawn, M5 covers the rest at this scale. The inserted
# one shows cells alone, without fill, and highlights the instances that PICTURE_HIGHLIGHT names
# (selection needs the viewer, so that session runs with -gui). A routed picture highlights them too
# when PICTURE_HIGHLIGHT is given, and the nets that PICTURE_HIGHLIGHT_NETS names in a second colour.
set kind $env(PICTURE_KIND)
set shown [dict get {placed {M4} routed {M4 M6 M7} inserted {}} $kind]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer ni $shown} {
        lappend options -display_option [list "Layers/$layer" false]
    }
}
set hidden {"Nets/Power" "Nets/Ground" "Misc/Instances/Names" "Blockages/Placement" "Blockages/Routing"}
if {$kind eq "inserted"} {
    lappend hidden "Instances/Physical/Fill cell"
}
if {[info exists env(PICTURE_HIGHLIGHT)]} {
    foreach pattern $env(PICTURE_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 0
    }
}
if {[info exists env(PICTURE_HIGHLIGHT_NETS)]} {
    foreach name $env(PICTURE_HIGHLIGHT_NETS) {
        select -type Net -name $name -highlight 1
    }
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}

# Standard cells are drawn only at 0.25 um a pixel or finer.
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
# With the viewer open, the image needs its area, so a highlighted picture takes the die's by default.
if {[info exists env(PICTURE_AREA)]} {
    lappend options -area $env(PICTURE_AREA)
} elseif {[info exists env(PICTURE_HIGHLIGHT)] || [info exists env(PICTURE_HIGHLIGHT_NETS)]} {
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend options -area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($edge) / $micron} }]
}
save_image -resolution $resolution {*}$options $env(PICTURE)
