source flow/lib/flow.tcl
load_stage 3_1_place_gp
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
detailed_placement
if {$place_repair_timing} {
    estimate_parasitics -placement
    report_stage ${stage}_before_repair
    repair_timing -setup -repair_tns 100
    detailed_placement
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $stage
report_growth
save_stage $stage
