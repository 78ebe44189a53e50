source flow/lib/flow.tcl
load_stage 2_floorplan

global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains

report_stage $stage
save_stage $stage
