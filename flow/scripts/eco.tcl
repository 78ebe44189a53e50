set ::clock_tree_built 1
source flow/lib/flow.tcl
source flow/lib/eco.tcl
# a second round starts from the first one's database
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
load_stage $source
source flow/$block_name/clock.tcl
source flow/$block_name/eco.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the source stage's extraction, because extracting here would drop the router's
# patches from the database that this stage saves
foreach corner {slow fast} {
    read_spef -corner $corner $build/$source.spef
}
# the port delays follow the clock arrival on these wires
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clocked_stage ${stage}_before

# the report takes the derates off, so the constraints are read again
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# pins of every signal net and place of every cell before the repair
lassign [eco_snapshot] pins_before places_before

# The global route takes the route stage's settings. Without the layer adjustment its guides
# fill M2, and the router was left with about 130 shorts and spacing errors that no iteration
# removed.
# No access points are computed before the repair. The router then keeps them in memory from the
# old placement and, on the repaired one, stopped on pins without an access point (DRT-1231, SE
# and SI pins of unchanged SDFHx1 cells) in every ECO round of runs 014 to 018. Without this
# call it computes them at the detailed route, on the repaired placement (run 019 trial: the
# tile's round routed incrementally to 0 markers in 8 minutes).
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
global_route -congestion_iterations 50
global_route -start_incremental

# Slew and capacitance first. Its buffers get new nets, which are routed below with the rest.
# The slew margin is the level's own (eco_slew_margin in its eco.tcl), taken off the limit that
# holds at this point; the capacitance keeps 20%.
repair_design -slew_margin $eco_slew_margin -cap_margin 20

# Setup is repaired on the extracted parasitics by cell size and threshold voltage only, so
# that no net changes its pins. The resizer's buffering moves stopped on the routed database
# (RSZ-0074, a global route that reaches only some pins of a net).
repair_timing -setup -sequence vt_swap,sizeup,swap -setup_margin $eco_setup_margin -repair_tns 100

# hold with scan_en free, as after the tree, so that the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin

eco_place $places_before
set freed_nets [eco_free_nets $pins_before $places_before]
puts "eco: [llength $freed_nets] nets are routed again"
global_route -end_incremental

# new cells take their supply pins here, as in the floorplan
global_connect

if {[llength $freed_nets] > 0} {
    lassign [eco_route $stage] route violations
} else {
    # nothing moved, so the source's wires and markers stand
    puts "eco: the repair changed nothing, the source's route is kept"
    set route kept
    set file [open $build/reports/${source}_drc.txt]
    if {![regexp {drc_violations (\d+)} [read $file] -> violations]} {
        error "eco: no violation count in $build/reports/${source}_drc.txt"
    }
    close $file
}
write_report ${stage}_drc [list "route $route" "routed_nets [llength $freed_nets]" "drc_violations $violations"]
save_stage $stage

eco_extract $stage
