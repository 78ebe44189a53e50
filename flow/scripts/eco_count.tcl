set ::clock_tree_built 1
source flow/lib/flow.tcl
source flow/lib/eco.tcl
load_stage $stage
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $clock_layers
read_extraction $stage

# What a next round would repair, counted on the round's saved database in a session of its own,
# as the next round begins. In the session that routed and extracted a round, the resizer can
# fail to build a tree from the global route of a net that no edit touched (RSZ-0074).
set left {}
if {[file exists flow/$block_name/eco_fix.tcl]} {
    source flow/$block_name/eco_fix.tcl
    lappend left "slow_clock_leaves_left [expr {[llength [slow_clock_sinks $eco_clock_slew_aim]] / 2}]" \
        "slow_data_nets_left [expr {[llength [slow_data_loads $eco_data_slew_aim]] / 2}]"
}

# the next round's global route and slew repair; the repair's edits are not kept
eco_global_route
set places [cell_places]
set cells [cell_count]
repair_design -slew_margin $eco_slew_margin -cap_margin 20
lappend left "slew_repairs_left [expr {[cell_count] - $cells + [resized_cells $places]}]"

write_report ${stage}_left $left
