Runs
====

Each run that decided something has a record beside this table. Figures are
at the SS corner (0.63 V, 100 C) with OCV and uncertainty unless a record
says otherwise. WNS and TNS are setup slack in ns, hold is the worst hold
slack in ns, overflow is the global-route overflow, and area is the standard
cell area in um^2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001-tile-synth
     - tile
     - d203f86
     - synthesis, floorplan
     - +0.085
     - 0
     - not run
     - not run
     - not run
     - 6,847 (synthesized)
   * - 002-tile-place
     - tile
     - d203f86
     - detailed placement
     - -0.004
     - -0.004
     - not run
     - not run
     - not run
     - 7,332
   * - 003-top-first-place
     - top, stand-in tile
     - 74108c5
     - detailed placement, global route
     - -0.300
     - -33.8
     - not run
     - 228
     - not run
     - estimate only
   * - 004-top-place
     - top
     - 409dac1
     - detailed placement
     - +0.007
     - 0
     - not run
     - not run
     - not run
     - 8,518 (spine cells)
   * - 005-top-route-budget
     - top
     - 409dac1
     - global route
     - not timed
     - not timed
     - not run
     - 0
     - not run
     - 8,518 (spine cells)
   * - 006-top-ir-grid
     - top
     - 409dac1
     - grid-only IR on the placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1.32% VDD, 1.38% VSS drop (estimate)
   * - 007-tile-route-trial
     - tile
     - working tree, not a commit
     - detailed route, GDS
     - -0.028
     - -0.434
     - -0.0137 (FF)
     - 0
     - 0 router violations
     - 7,774
   * - 002-tile-place (rerun)
     - tile
     - 9ef83aa
     - detailed placement
     - +0.011
     - 0
     - not run
     - not run
     - not run
     - 7,323
   * - 004-top-place (rerun)
     - top
     - 9ef83aa
     - detailed placement
     - +0.011
     - 0
     - not run
     - not run
     - not run
     - 8,563 (spine cells)
   * - 005-top-route-budget (rerun)
     - top
     - 9ef83aa
     - global route
     - not timed
     - not timed
     - not run
     - 0
     - not run
     - 8,563 (spine cells)
   * - 006-top-ir-grid (rerun)
     - top
     - 9ef83aa
     - grid-only IR on the placement
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 1.45% VDD, 1.33% VSS drop (estimate)
   * - 007-tile-route-trial (tree rerun)
     - tile
     - 2bace4d
     - clock tree
     - -0.001
     - -0.003
     - +0.0004 (FF)
     - not run
     - not run
     - 7,724

   * - 008-tile-full-pass
     - tile
     - da6e5e8
     - GDS, views, sign-off
     - -0.0002
     - -0.0002
     - +0.0005 (FF)
     - 0
     - 0 (sign-off routing check; router's own count 133)
     - 7,799
   * - 010-tile-eco-rerun
     - tile
     - 0a69e3f
     - ECO on the route of 008
     - +0.006
     - 0
     - +0.0011 (FF)
     - 0
     - 0
     - 7,799
   * - 009-top-tree-route
     - top
     - da6e5e8
     - detailed route stopped after 6 iterations (trial)
     - -0.202 (extracted; -0.072 after the tree)
     - -176.2
     - -0.069 (FF)
     - 0
     - 1,327 (router markers)
     - 9,619 (spine cells)
   * - 011-top-edge-pins
     - top
     - e9aebe7
     - detailed route, stopped at about 40 iterations
     - -0.042 after the tree, -0.060 at global route
     - -1.46
     - +0.0032 (FF, after the tree)
     - 0
     - 103 to about 200 (router markers, edge pins on M6 straps)
     - 9,754 (spine cells)
   * - 012-tile-straps
     - tile
     - e9aebe7
     - GDS, views, sign-off
     - +0.0024
     - 0
     - +0.0005 (FF)
     - 0
     - 0
     - 7,724
   * - 013-top-strap-trim
     - top
     - 582587c
     - detailed route
     - -0.045 (extracted)
     - -0.077
     - -0.051 (FF)
     - 0
     - 0 (router markers)
     - 9,754 (spine cells)
   * - 014-rebuild-both-levels
     - tile
     - aa03b1c
     - GDS, views, sign-off
     - +0.0013
     - 0
     - +0.0003 (FF)
     - 0
     - 0
     - 7,724
   * - 014-rebuild-both-levels
     - top
     - 130cf3b (GDS from eb73ac6)
     - second ECO, GDS, views, sign-off
     - +0.005 (extracted; -0.0045 after the tree, -0.0185 routed, -0.093 after the first ECO)
     - 0
     - +0.0032 (FF); sign-off output hold -0.0079 (SS)
     - 0
     - 0 (router markers; 485 after the first ECO)
     - 9,957 (spine cells)
   * - 015-top-grid-drop
     - top
     - database of 014 (130cf3b)
     - grid analysis of the routed top, straps regenerated at other pitches
     - not run
     - not run
     - not run
     - not run
     - not run
     - drop 17.7 mV (2.81%) as built, 6.9 mV (1.10%) with the chosen straps (estimates)
   * - 016-top-spine-grid
     - top
     - b4d8d94 (RTL 32c9403)
     - second ECO, GDS, views; no sign-off
     - -0.0133 (second ECO; -0.0066 after the tree, -0.0234 routed, -0.0212 after the first ECO)
     - -0.190
     - -0.0121 (FF)
     - 0
     - 137 after the second ECO (1,370 after the first)
     - 10,671 (spine cells)
   * - 017-chain-restitch-eco-route
     - tile
     - 2de1355 (RTL 32c9403)
     - ECO, views; no sign-off
     - -0.0082 (ECO; +0.0164 after the tree, -0.0055 routed)
     - -0.036
     - +0.008 (FF, ECO)
     - 0
     - 96 after the ECO (0 routed)
     - 7,755
   * - 017-chain-restitch-eco-route
     - top
     - 50cb70d and 2de1355 (RTL 32c9403)
     - route; first ECO stopped
     - -0.0285 (routed; -0.0027 after the tree)
     - -0.875
     - -0.021 (FF, routed)
     - 0
     - 0 routed; about 5,000 in the first ECO's route when stopped
     - 9,668 (spine cells, after the tree)
   * - 018-eco-full-route
     - tile
     - 18981f7 (RTL 32c9403)
     - ECO with a new route, views, sign-off: SIGNOFF FAIL on electrical (9 pins over the slew limit at SS, worst 0.325 ns)
     - +0.0031 (ECO; -0.0072 routed)
     - 0
     - +0.0029 (FF, ECO)
     - 0
     - 0
     - 7,755
   * - 018-eco-full-route
     - tile
     - 2ca2348 (RTL 32c9403)
     - ECO again with 20% slew margin, views, sign-off: SIGNOFF PASS
     - +0.0017 (sign-off)
     - 0
     - +0.0046 (FF, sign-off)
     - 0
     - 0
     - 7,715
   * - 018-eco-full-route
     - top, on the first tile views of 018
     - 18981f7 (RTL 32c9403)
     - route
     - -0.0076 (routed; +0.0130 after the tree, -0.0494 global route)
     - -0.017
     - -0.0293 (FF, routed)
     - 0
     - 0
     - 9,643 (spine cells)
   * - 018-eco-full-route
     - top, ECO trial on the route above
     - 2ca2348 (RTL 32c9403)
     - first ECO with a new route; no finish
     - -0.0349
     - -3.078
     - -0.0186 (FF)
     - 0
     - 0
     - 9,817 (spine cells)
   * - 019-incremental-eco
     - tile, from an empty build
     - 62a3262 (RTL 32c9403)
     - two ECO rounds with incremental routes, views, sign-off: SIGNOFF PASS
     - +0.0017 (sign-off)
     - 0
     - +0.0080 (FF, sign-off)
     - 0
     - 0
     - 7,716
   * - 019-incremental-eco
     - top, on the tile of 019
     - 62a3262 (RTL 32c9403)
     - two ECO rounds with incremental routes, fill, GDS, views
     - +0.0067 (flow; first round -0.0066, routed -0.0409, +0.0145 after the tree)
     - 0
     - +0.0050 (FF, flow)
     - 0
     - 0
     - 9,758 (spine cells)
   * - 020-top-signoff-eco-fix
     - top, on the tile of 019
     - 9c385e7
     - third, targeted ECO stage, fill, GDS, views, sign-off: 27 checks pass, clocks and electrical fail only on their empty pending rows
     - +0.0066 (flow); sign-off slack passes
     - 0
     - +0.0009 (FF, flow, between result-stage place registers); flat +0.0038
     - 0
     - 0
     - 9,771 (spine cells)
   * - 021-signoff-both-levels
     - both, on the databases of 019 and 020
     - ba17245
     - sign-off of both levels and the own scripts, no stage redone: SIGNOFF PASS at both
     - +0.0017 tile, +0.0067 top (sign-off)
     - 0
     - +0.0080 tile, +0.0009 top (FF, sign-off); flat +0.0038
     - 0
     - 0
     - 7,716 tile, 9,472 top (sign-off count)
   * - 022-clean-rebuild
     - both, from a clean checkout (release 1.0)
     - ba17245, continued at bedea55, 5e0720d and 7ac712a
     - both levels to GDS, four ECO stages at the top, sign-off SIGNOFF PASS at both, own scripts pass, make handoff
     - +0.0051 tile, +0.0101 top (sign-off); flat +0.0067
     - 0
     - +0.0080 tile, +0.0050 top (FF, sign-off); flat +0.0042
     - 0
     - 0
     - 7,721 tile, 9,429 top (sign-off count)
   * - 023-tile-view-accuracy
     - top with tiles, on the databases of 019 and 020
     - ba16df2, 7ac712a
     - tile view against flat timing at every tile pin (pin slack property; path search stopped a third through)
     - view up to +0.0449 above flat at the tile inputs
     - not read
     - view up to +0.0069 above flat within 0.020 of a miss; flat +0.0038
     - not run
     - not run
     - not read
   * - 024-top-clock-leaves
     - top, provisional (tile views from its tree stage)
     - 0d72b7f
     - clock tree stage, global-route estimate; no route
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - 025-eco-rounds
     - tile, on the route stage of 027
     - b09c11e, 4f2b0ea
     - ECO stage, two rounds, to 0 markers; the first round repeated byte for byte
     - +0.0051 (flow)
     - 0
     - +0.0080 (FF, flow)
     - not run
     - 0
     - not read
   * - 026-view-bounds
     - tile route stage of 027; provisional top
     - 06092f2, d44d2f5
     - views written with transition bounds and derate margins, wrapper check; view-compare on provisional databases
     - tile inputs -0.0381 to 0.0 against the layout (wrapper)
     - not read
     - tile inputs -0.0270 to 0.0 against the layout (wrapper)
     - not run
     - not run
     - not read
   * - 027-release-11-build
     - both, from a clean checkout (in progress)
     - 160a3f0, continued at 4f2b0ea and 06092f2
     - tile signed off (SIGNOFF PASS); top routed, ECO not yet run
     - +0.0051 tile (sign-off); top -0.0090 at route (flow)
     - 0 tile; top -0.0619 at route
     - +0.0080 tile (FF, sign-off); top -0.0208 at route
     - 0
     - 0
     - 7,721 tile (sign-off count)
   * - 028-top-rtl-mends
     - both
     - 520c893, continued at 215091c and 3782e21
     - tile signed off (SIGNOFF PASS); top signed off (SIGNOFF PASS) on the constraints of 62ba839, which run 029 found lenient at the outputs, so the top is superseded
     - +0.0051 tile (sign-off); top +0.0042 (sign-off); flat +0.0026
     - 0 tile; top 0 (sign-off)
     - +0.0080 tile (FF, sign-off); top +0.0040 (sign-off, FF); flat +0.0046, but -0.0187 at the outputs against the neighbours' clock
     - 0
     - 0
     - 7,721 tile (sign-off count)
   * - 029-output-delay-reference
     - top
     - 29e1c79, sign-off at bbf9eb6 and 23363a2
     - signed off (SIGNOFF PASS, 29 checks, second run; the first failed levels for the tile's sign-off run missing from the build folder); flat timing, ports against the neighbours' clock, scan shift, final checks and drop maps passed
     - +0.0060 (sign-off); +0.0057 (ECO round 3); flat +0.0054
     - 0 (sign-off)
     - +0.0050 (FF, sign-off); flat +0.0050; ports +0.0086 against the neighbours' clock
     - 0
     - 0
     - 9,599 (sign-off count)
   * - 030-eco-count-session
     - both
     - f1ec5b9, continued at f039b1f
     - clean build stopped in the tile's ECO stage at f1ec5b9 (RSZ-0074); at f039b1f the stage met its aims in two rounds and the tile was signed off (SIGNOFF PASS, 27 checks); the build was stopped in the top's route stage
     - +0.0017 tile (sign-off); route -0.0072
     - 0 tile (sign-off); route -0.0215
     - +0.0080 tile (FF, sign-off); route -0.0083
     - 0
     - 0
     - 7,716 tile (sign-off count)
   * - 031-one-build-both-levels
     - both
     - c0f5613 (the build of 030 continued)
     - the trigger of RSZ-0074 is a setup repair earlier in the session; the tile's ECO stage repeated byte for byte and the tile was signed off again (SIGNOFF PASS, 27 checks); the top routed (0 markers), and the build was stopped in the third round of its ECO stage
     - +0.0017 tile (sign-off); top round 2 +0.0071, route -0.0429
     - 0 tile (sign-off); top round 2 0, route -0.2733
     - +0.0080 tile (FF, sign-off); top round 2 +0.0037 (FF)
     - 0
     - 0
     - 7,716 tile (sign-off count); top 9,898 (round 2)
