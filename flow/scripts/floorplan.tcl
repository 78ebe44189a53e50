source flow/lib/flow.tcl
load_netlist
odb::dbDoubleProperty_create [ord::get_db_block] synth_area_um2 [placed_area]

source flow/$block_name/floorplan.tcl
set_routing_layers -signal M2-$max_routing_layer
replace_scan_flops
source flow/$block_name/pdn.tcl

# a floating strap or an unconnected supply stops the flow here
check_power_grid -net VDD
check_power_grid -net VSS

report_stage $stage
save_stage $stage
