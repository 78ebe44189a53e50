set ::clock_tree_built 1
source flow/lib/flow.tcl
source flow/lib/eco.tcl
set source $::env(ECO_SOURCE)
load_stage $source
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]
file delete $build/reports/${stage}_drc.rpt

# timing on the source's own extraction
read_extraction $source

lassign [eco_snapshot] pins_before places_before

eco_global_route

# targeted edits
set split_leaves 0
set repeaters 0
set targeted [file exists flow/$block_name/eco_fix.tcl]
if {$targeted} {
    source flow/$block_name/eco_fix.tcl
    source flow/scripts/eco_fix.tcl
}

# Slew and capacitance first. Its buffers get new nets, which are routed below with the rest.
# The slew margin is the level's own (eco_slew_margin in its eco.tcl), taken off the limit that
# holds at this point; the capacitance keeps 20%.
set cells [cell_count]
repair_design -slew_margin $eco_slew_margin -cap_margin 20
set slew_buffers [expr {[cell_count] - $cells}]

# Setup is repaired on the extracted parasitics by cell size and threshold voltage only, so
# that no net changes its pins. The resizer's buffering moves stopped on the routed database
# (RSZ-0074, a global route that reaches only some pins of a net).
set cells [cell_count]
repair_timing -setup -sequence vt_swap,sizeup,swap -setup_margin $eco_setup_margin -repair_tns 100
set setup_buffers [expr {[cell_count] - $cells}]

# hold with scan_en free, as after the tree, so that the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set cells [cell_count]
repair_timing -hold -hold_margin $eco_hold_margin
set hold_buffers [expr {[cell_count] - $cells}]
set resized [resized_cells $places_before]

eco_place $places_before
set freed_nets [eco_free_nets $pins_before $places_before]
puts "eco: [llength $freed_nets] nets are routed again"
global_route -end_incremental

# new cells take their supply pins here, as in the floorplan
global_connect

if {[llength $freed_nets] > 0} {
    lassign [eco_route $stage] route markers
} else {
    puts "eco: the round changed nothing, the source's route is kept"
    set route kept
    set markers [report_value $build/reports/${source}_drc.txt drc_violations]
}
write_report ${stage}_drc [list "route $route" "routed_nets [llength $freed_nets]" "drc_violations $markers"]

# Extraction rewrites the wires of every net in memory and drops the router's patches, so the
# database is written first and the next round reads it in a session of its own.
save_stage $stage
eco_extract $stage

# the crossing registers' extra uncertainty is the repair's aim, not the constraints'
if {$targeted} {
    unset_clock_uncertainty -hold $crossing_clock_pins
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene fast min]]
report_clocked_stage $stage

write_report ${stage}_round [list \
    "slew_buffers $slew_buffers" \
    "resized_cells $resized" \
    "setup_buffers $setup_buffers" \
    "hold_buffers $hold_buffers" \
    "split_clock_leaves $split_leaves" \
    "repeaters $repeaters" \
    "routed_nets [llength $freed_nets]" \
    "route $route" \
    "markers $markers" \
    [format "setup_wns_slow_ps %.1f" $setup_wns] \
    [format "setup_tns_slow_ps %.1f" $setup_tns] \
    [format "hold_wns_fast_ps %.1f" $hold_wns]]
