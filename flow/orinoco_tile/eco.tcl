# repair on the routed tile. Hold keeps 8 ps in hand, because a path inside the tile times 4 to
# 6 ps worse in the flat design than in the tile alone.
set eco_setup_margin 5
set eco_hold_margin 8
