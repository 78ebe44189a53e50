# repair on the routed top
set eco_setup_margin 5
# Hold keeps 5 ps in hand. The 15 ps of run 016 answered a scan output that missed by 7.9 ps at
# the slow corner in run 014, which the tile's views without wires had made early. With the wires
# read into the views that output has more than 70 ps of hold slack at the slow corner (run 016).
set eco_hold_margin 5
# The top's clock.tcl already sets 250 ps as the design's slew limit, 22% under the 320 ps of the
# sign-off, so the repair takes no margin on top of it. With 20% more (a 200 ps aim) the first
# ECO of run 018 put 998 buffers on 790 nets, and the round ended at -34.9 ps of setup against
# -7.6 ps before it.
set eco_slew_margin 0

# Run 022 took four passes to pass its sign-off: two repair rounds, the targeted edits and a
# round that repaired hold on the targeted stage's own extraction. A round of the top takes
# about half an hour, so four rounds bound the stage at two hours.
set eco_round_limit 4
