source flow/settings.tcl

# PLACED LAYOUT PICTURE
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $build_dir/9_detail_place.def

# Cells and macros, with the M7 supply straps and the pins. The rails and lower straps are left
# out, since at this scale they cover everything.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options $build_dir/corby_ra_placed.png
