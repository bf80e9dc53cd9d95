# Slew, setup and hold repair after the insertion, on the parasitics extracted from the routed
# insertion, by the scene ECO of flow/eco_scenes.tcl. Start cells keep their places and
# footprints: repairs add buffers and swap threshold voltages, and only new cells are legalized.
# Hold is repaired only at the ends that miss eco_hold_margin (the hook's options); by default the
# repair also pads ends just above it, which put 130 buffers on 1.0's own scan links.
set eco_keep_footprints 1
source flow/eco_scenes.tcl
