# repair on the routed tile. Hold keeps 8 ps in hand, because a path inside the tile times 4 to
# 6 ps worse in the flat design than in the tile alone.
set eco_setup_margin 5
set eco_hold_margin 8
# The slew repair keeps 20% under the library's 320 ps: a 68-load net went from 295.5 to 324.8 ps
# at SS when it was routed again (run 018), so 5% was not enough.
set eco_slew_margin 20

# The first round's incremental route leaves a few paths a little short (run 019: -1.4 ps setup
# and -2.6 ps hold on its extraction), and a second round met the aims in runs 019 and 022. The
# third is kept for a rebuild that lands worse.
set eco_round_limit 3
