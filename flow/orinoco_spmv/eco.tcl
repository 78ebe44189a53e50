# repair on the routed top
set eco_setup_margin 5
set eco_hold_margin 5
