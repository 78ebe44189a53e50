# synthesis
# ABC's target sits well below the period because its model has no wires, setup, uncertainty
# or derates.
set synth_delay_ps 600
set synth_abc_load_ff 3.9

# floorplan
set core_utilization 0.58
set area_growth 1.071
set aspect_ratio 0.5
set core_margin_um 1.08
set utilization_band {53 63}
set pin_layers {M3 M5}
set pin_sides {* bottom}
set max_routing_layer M6

# scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_chain_limit 1000
set scan_excluded {}

# placement
set place_density 0.65
set place_repair_timing 1
# SLVT is open to the clock tree and to every repair; its share of cells is reported per stage
set use_slvt 1
