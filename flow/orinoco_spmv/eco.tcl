# repair on the routed top
set eco_setup_margin 5
# The flow's sessions take the fast corner's port delays for hold, and one scan output missed
# by 7.9 ps at the slow corner with a 5 ps margin (run 014).
set eco_hold_margin 15
