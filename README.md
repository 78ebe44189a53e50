# orinoco-spmv

Orinoco-spmv is the merge-path sparse matrix-vector engine of a sparse-solver
accelerator. It computes y = A x for one block of a CSR matrix at a time,
with eight hardened copies of the tile `orinoco_tile` and a top level
`orinoco_spmv` that holds a 2,048-entry row-pointer window in four
`fakeram_256x64` banks, the work distributor, the pointer arbiter, the fix-up
unit for rows split between tiles, a register port and a March C- memory
test. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
Each tile retires three FP32 nonzeros a cycle, so the block peaks at 24.

![finished top level: eight tiles above and below the spine, signal wires in the spine](runs/pictures/top_final.png)

The design is not signed off. The tile passed its full `signoff run`
(SIGNOFF PASS, run 014, and again on the RTL of 32c9403 at 23a5cf6) on a
database built from the RTL before the assertion change of 32c9403. Run 017
rebuilt the tile from the current RTL by make without overrides; its ECO
round ended with 96 router markers and -8.2 ps setup, so the tile has no
sign-off on the current RTL yet. The top's last full `signoff run` (run 014)
ends in SIGNOFF FAIL with 22 checks passed. The top of run 017 routes with
no marker on the new tile views, with its scan chains stitched by clock
leaf, but its first ECO round did not converge (see below). The misses are
listed in `signoff/pending`.

## Targets and results

Every figure names the run (a record under `runs/`) and the commit of the
flow that produced it. Figures of the top rest on the tile's Liberty view
and on the SRAM's typical-only model, so they are estimates where the
tile's inside or the SRAM's timing matters.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 | bench `workload`, sign-off of 014 on the RTL of a9b450d |
| Tile setup at SS, routed, sign-off | at least 0 | +1.3 ps | 014, aa03b1c |
| Tile hold at FF, sign-off | at least 0 | +0.3 ps | 014, aa03b1c |
| Tile insertion, clk pin to flops at SS | 220 ps (plan's share of 600 ps) | 189.1 min, 213.4 mean, 232.8 max | 014, aa03b1c |
| Top setup at SS, routed, after the second ECO | at least 0 | +5.0 ps (flow's extraction) | 014, 130cf3b |
| Top hold at FF, after the second ECO | at least 0 | +3.2 ps (flow's extraction) | 014, 130cf3b |
| Top sign-off timing | at least 0 | setup met in both modes at every corner; output hold -7.9 ps at SS on `scan_out[20]`, every other hold item met | 014, 130cf3b |
| Clock insertion over both levels, flat | at most 600 ps | 455.3 min, 487.5 mean, 550.3 max at SS | 014 flat timing, 130cf3b |
| Skew over both levels, flat | at most 100 ps | 95.0 ps at SS, 72.6 ps at FF | 014 flat timing, 130cf3b |
| Flat setup and hold over both levels | at least 0 | setup inside the top +5.0 ps, inside the tiles +5.6 ps; scan inputs into the tiles' chains in functional mode -47.2 ps; hold at the gather inputs -17.5 ps at FF (flat mean arrival, 20 ps earlier than the top's own) | 014 flat timing, 130cf3b |
| Tile utilization | 58% | 61.4% routed (57.9% placed) | 014 check-final, 130cf3b |
| Channels between tiles | at most 12 um | 10.530 um | 014 check-final, 130cf3b |
| Outline | about 2.5:1; die area goals 13,040 to 13,310 um^2 (tile) and 179,700 to 183,400 um^2 (top) | 673.758 x 269.460 um, 2.500:1 (181,551 um^2); tile 160.542 x 82.080 um (13,177 um^2) | 014 check-final, 130cf3b |
| Tile static IR at workload current | 0.6% (tile share) | VDD 0.406% at 27.4 mW | 014 sign-off, aa03b1c |
| Static IR at 1.25 x virus current | 3% per rail over both levels | 4.713% VDD and 3.895% VSS over both levels (top 4.205% and 3.476% at the spine beside the SRAM banks, tile 0.508% and 0.419%) | 014 drop maps, 130cf3b |
| Scan chains | at most 1,000 flops | all 81 chains shifted on the finished netlists of both levels (8 x 952/953 in each tile, 16 x 747/748 and 78 in the top, 72,998 flops) | 014, tile aa03b1c and top 130cf3b |
| SLVT share | at most 32% of cells | 0.73% over the eight tiles and the top (tile 0.56%, top 1.96%) | 014 check-final, 130cf3b |
| Top cell count | at most 75,000 (1.5 times the corrected 50,000) | 45,375 counted by the size check | size check of 017, db48ba0 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass (IR 0.406%, setup +1.3 ps, hold +0.3 ps, clock slew 40.7 ps, skew 33.8 ps by its own count) | 014, aa03b1c |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; open on size, gatesim, ir, slack and electrical (figures above); failed on clocks (18 of 12,042 clock pins over the 60 ps slew limit at TT, worst 80.6 ps) and levels (the tile's RTL changed after its recorded run) | 014, 130cf3b |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the reference model and its cases, the RTL of both levels (frozen,
see below), a testbench of twelve runs that passes at both levels, coverage of both
levels and mutants in CI, and the tile from placement through clock tree,
routing, ECO, fill and GDS with its hand-off views, on the RTL before
32c9403. That tile passes every check of its `signoff run` (run 014, a
rebuild of run 012 from a clean checkout). Its worst drop of run 008 is cleared by M5 straps at 2.7 um over
the whole core (run 012). The scan shift through all 81 chains passes on the
finished netlists of both levels, and the four-state reset simulation
passes (run 014; the top's chains of run 017 are stitched anew and have not
been shifted yet). Flat timing over both levels meets the insertion
(550.3 ps) and skew (95.0 ps) limits, and the final check meets the SLVT
share, utilization, channel and outline targets (run 014). CI (`.ci/run`)
passed from a clean clone with an empty HOME at 298bce5 in 14 minutes 15 s.

Open: the sign-off of both levels on the current RTL, and the top's ECO
rounds. The top's last full `signoff run` (run 014) fails on these misses,
each in `signoff/pending` with its figure: static drop 3.36% VDD and 2.78%
VSS at workload current against the top's share of 1.8%, 59 pins over the
slew limit, 18 clock pins over the clock slew limit at TT, an output hold
of -7.9 ps on one scan output, and gate-level runs that stop on a tile
assertion when the start-up state is random. The assertions have since been
changed (32c9403). The size check now passes under the corrected estimate
of the top's own logic (25,000 cells, limit 50,000), and its row is gone.

Run 016 rebuilt the top with straps at 5.4, 5.4 and 2.7 um in the spine,
tile views that carry the tile's wires, and a 15 ps hold margin. It ended
its second ECO round at 137 router markers, -13.3 ps setup and -12.1 ps
hold, and the grid analysis of its first round gives 0.96% VDD and 0.95%
VSS (an estimate). Run 017 traced the hold repair to scan links between
clock leaves: the top's chains are now stitched again leaf by leaf after
the tree, which took the hold buffers after the tree from 7,494 to 2,312 and
in the first ECO round from 5,538 to 596. The top's clock arms now have a
driver each and a repeater every 100 um, and the spine aims at the middle
of the tile's flops. Run 017's top routes with no marker and no overflow
(-28.5 ps setup, -21.0 ps hold before repair, worst on `gather_valid[6]`
into a nonzero counter of the gather stage).

The ECO rounds of both levels still stop in their incremental route on a
pin without an access point (DRT-1231), on cells that the round did not
change. In a trial on run 016 the route ended clean once the named pin's
net was freed, and the ECO now frees the nets of the named cell and routes
again before it falls back to a full route. On run 017 that did not clear
the stops: the tile's route ended at 96 markers (also when every net was
routed again), and the top's first round
stayed at about 5,000 markers, and at 4,759 when every net was routed
again, where the route before the round had ended at 0. This is the next thing to
mend, ahead of the sign-off of either level.

Flat timing now cuts the SI checks of scan flops whose SE the functional
mode holds low, and takes its port reference from the top's own registers
as the sign-off does; it has not been run on a finished pair of databases
since (run 014's figures in the table predate both changes). The drop maps
at 1.25 times the virus current give 4.713% VDD and 3.895% VSS over both
levels in run 014, against 3% (`runs/pictures/top_ir_vdd.png`,
`runs/hot_spots.rst`). DRC ran on the sample of windows that the command
draws (368 of 1,836).

## RTL freeze

The RTL is frozen at commit a9b450d. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. Since then the simulation-only assertions wait for eight cycles of
reset before they are armed (32c9403, for the top's gate-level runs). The
synthesized netlists of both levels differ from the earlier ones only in
the mapper's numbering and were shown equivalent; the tile's database of
run 014 was built from the RTL before that change, and run 017 rebuilt it
from the current RTL. The outlines at freeze, now goals on the die area in
the limits:

| Level | Die | Area | From |
|---|---|---|---|
| `orinoco_tile` | 160.542 x 82.080 um | 13,177 um^2 | 6,850 um^2 synthesized x 1.071 growth / 0.58, core 158.382 x 79.920 um; 61.6% after routing (run 008) |
| `orinoco_spmv` | 673.758 x 269.460 um | 181,551 um^2 | four tiles at a 171.072 um pitch (10.530 um channels), two tile rows and a 105.30 um spine, 2.50:1 |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 with pytest and numpy, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The constraints
source `/opt/signoff/sdc.tcl` of the sign-off command for the mean clock
arrival.

| Command | What it does |
|---|---|
| `make test` | model unit tests, the four-state reset simulation, then the testbench of both levels through `signoff run --only lock,design,bench` |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of a level; a stage is redone only when its inputs change |
| `make tile-cts`, `tile-route`, `tile-eco`, `tile-finish` (and `top-...`) | clock tree, routing, ECO on the routed database, fill and GDS with netlist and SPEF |
| `make tile-views`, `make top-views` | LEF and one Liberty file per corner, each written in its own session from the finished level |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, the constraints as written and a plain SDC for each mode at the slow and fast corners, for both levels in `build/handoff/` |
| `make signoff` | every level from its sources to GDS, `signoff run` of each level, then the own scripts |
| `make reset-sim`, `make scan-sim` | four-state reset simulation in Icarus; scan shift through all 81 chains of the placed levels (`SCAN_STAGE=6_final` for the finished ones, as `make signoff` does) |
| `make flat-timing`, `make ir-maps`, `make check-final` | flat timing over both levels, drop maps at 1.25 times the virus current, SLVT share, utilization, channels and aspect |
| `make ci` | what CI runs: coverage of both levels and the top's mutants, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
