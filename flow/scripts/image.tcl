read_db $::env(DB)

# cells, macros and pins under the supply mesh, or the signal wires of a routed block
if {[info exists ::env(IMAGE_HIDDEN)]} {
    set hidden $::env(IMAGE_HIDDEN)
} else {
    set hidden {V1 M2 V2 V3 V4 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
}
foreach layer $hidden {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The area must be given, because the layout has no size yet in a session without a window.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
