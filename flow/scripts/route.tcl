set ::clock_tree_built 1
source flow/lib/flow.tcl
load_stage 4_cts
source flow/$block_name/clock.tcl
set_propagated_clock [all_clocks]
set_routing_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
pin_access
tee -file $build/reports/${stage}_overflow.txt {
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $build/reports/${stage}_congestion.rpt
}
# The port delays follow the mean clock arrival, which needs the clock nets' parasitics, so the
# constraints are read again once there are any.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage ${stage}_global

# The router has a thread count of its own, fixed so that a route repeats exactly.
set_thread_count $::env(ROUTE_THREADS)
set drc_file $build/reports/${stage}_drc.rpt
file delete $drc_file
# A trial can stop the router after a given number of iterations, to see a level whose route
# does not converge through the later stages.
set route_limit {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    set route_limit [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1 {*}$route_limit
set_thread_count $::env(THREADS)

# violations left by the router
if {![file exists $drc_file]} {
    error "route: the router wrote no $drc_file"
}
set file [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
write_report ${stage}_drc [list "drc_violations $violations"]
save_stage $stage

# timing on extracted wires, read for each corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clocked_stage $stage
