# repair on the routed top
set eco_setup_margin 5
# Hold keeps 5 ps in hand. The 15 ps of run 016 answered a scan output that missed by 7.9 ps at
# the slow corner in run 014, which the tile's views without wires had made early. With the wires
# read into the views that output has more than 70 ps of hold slack at the slow corner (run 016).
set eco_hold_margin 5
