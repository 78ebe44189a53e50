source flow/lib/flow.tcl
load_stage 3_place
source flow/$block_name/clock.tcl

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# scan_en is held constant in both modes, so the repairs at placement left its net of every scan
# flop unbuffered. It is freed here for one repair that gives it a tree within the load limits.
unset_case_analysis [get_ports scan_en]
repair_design

# a block with a clock structure of its own builds it in build_clock_tree of its clock.tcl
if {[info procs build_clock_tree] ne ""} {
    build_clock_tree
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr $clock_ndr
}
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage ${stage}_before_repair

repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# Hold is repaired with scan_en free, so that the shift paths into SI get their buffers in the
# same pass. scan_en itself is held constant in both modes and needs none.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
save_stage $stage

# figures in the functional mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clocked_stage $stage
report_cts -out_file $build/reports/${stage}_tree.txt
