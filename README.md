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

The design is not signed off. The tile is: built by `make -j2 signoff` from
an empty build folder on the current RTL, its `signoff run` gives SIGNOFF
PASS (run 019, commit 62a3262). The top has been rebuilt on that tile
to GDS with 0 router markers and met setup and hold on the flow's
extraction (run 019). Its `signoff run` of run 019 was stopped by the end
of the session before its timing, IR and routing checks finished; its last
full run (run 014) ends in SIGNOFF FAIL with 22 checks passed. Its misses are listed in `signoff/pending`.

## Targets and results

Every figure names the run (a record under `runs/`) and the commit of the
flow that produced it. Figures of the top rest on the tile's Liberty view
and on the SRAM's typical-only model, so they are estimates where the
tile's inside or the SRAM's timing matters.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 | bench `workload`, sign-off of 014 on the RTL of a9b450d |
| Tile setup at SS, routed, sign-off | at least 0 | +1.7 ps | 019, 62a3262 |
| Tile hold at FF, sign-off | at least 0 | +8.0 ps | 019, 62a3262 |
| Tile insertion, clk pin to flops at SS | 220 ps (plan's share of 600 ps) | 214.7 ps mean, skew 29.3 ps | 019, 62a3262 |
| Top setup at SS, routed, after the second ECO | at least 0 | +6.7 ps (flow's extraction) | 019, 62a3262 |
| Top hold at FF, after the second ECO | at least 0 | +5.0 ps (flow's extraction) | 019, 62a3262 |
| Top sign-off timing | at least 0 | setup met in both modes at every corner; output hold -7.9 ps at SS on `scan_out[20]`, every other hold item met | 014, 130cf3b |
| Clock insertion over both levels, flat | at most 600 ps | 455.3 min, 487.5 mean, 550.3 max at SS | 014 flat timing, 130cf3b |
| Skew over both levels, flat | at most 100 ps | 95.0 ps at SS, 72.6 ps at FF | 014 flat timing, 130cf3b |
| Flat setup and hold over both levels | at least 0 | setup inside the top +5.0 ps, inside the tiles +5.6 ps; scan inputs into the tiles' chains in functional mode -47.2 ps; hold at the gather inputs -17.5 ps at FF (flat mean arrival, 20 ps earlier than the top's own) | 014 flat timing, 130cf3b |
| Tile utilization | 58% | 61.4% routed (57.9% placed) | 014 check-final, 130cf3b |
| Channels between tiles | at most 12 um | 10.530 um | 014 check-final, 130cf3b |
| Outline | about 2.5:1; die area goals 13,040 to 13,310 um^2 (tile) and 179,700 to 183,400 um^2 (top) | 673.758 x 269.460 um, 2.500:1 (181,551 um^2); tile 160.542 x 82.080 um (13,177 um^2) | 014 check-final, 130cf3b |
| Tile static IR at workload current | 0.6% (tile share) | VDD 0.351% at 27.4 mW | 019 sign-off, 62a3262 |
| Tile drop at 1.25 x virus current | part of 3% per rail over both levels | 0.423% VDD, 0.439% VSS | 019 drop map, 62a3262 |
| Static IR at 1.25 x virus current | 3% per rail over both levels | 4.713% VDD and 3.895% VSS over both levels (top 4.205% and 3.476% at the spine beside the SRAM banks, tile 0.508% and 0.419%) | 014 drop maps, 130cf3b |
| Scan chains | at most 1,000 flops | all 81 chains shifted on the finished netlists of both levels (8 x 952/953 in each tile, 16 x 747/748 and 78 in the top, 72,998 flops) | 014, tile aa03b1c and top 130cf3b |
| SLVT share | at most 32% of cells | 0.73% over the eight tiles and the top (tile 0.56%, top 1.96%) | 014 check-final, 130cf3b |
| Top cell count | at most 75,000 (1.5 times the corrected 50,000) | 45,375 counted by the size check | size check of 017, db48ba0 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (setup +1.7 ps, hold +8.0 ps, IR 0.351%, clock slew 39.9 ps at TT, 0 router markers) | 019, 62a3262 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; open on size, gatesim, ir, slack and electrical (figures above); failed on clocks (18 of 12,042 clock pins over the 60 ps slew limit at TT, worst 80.6 ps) and levels (the tile's RTL changed after its recorded run) | 014, 130cf3b |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the reference model and its cases, the RTL of both levels (frozen,
see below), a testbench of twelve runs that passes at both levels, coverage
of both levels and mutants in CI, and the tile. The tile of record (run 019)
was built by `make -j2 signoff` from an empty build folder on commit 62a3262,
through placement, clock tree, routing, two ECO rounds, fill and GDS with
its hand-off views, and every check of its `signoff run` passes. Its eight
chains shift on its finished netlist, its four-state reset simulation
passes, and its drop map at 1.25 times the virus current peaks at 0.439%
(VSS). CI (`.ci/run`) passed from a clean clone with an empty HOME at
f1e6b50 (14.2 min).

The ECO stage routes incrementally. Its route stopped on pins without an
access point (DRT-1231) in every incremental round of runs 014 to 018: the
access points were computed before the repair and kept by the router for the
old placement. Without that call, the router computes them on the repaired
placement, and only the nets that the repair touched are routed again. The
tile's two rounds end with 0 markers in about 16 minutes each (the full
route of run 018 took 51), and the top's first round routed its 2,469
changed nets from 8,100 markers to 0 (run 019). A route that still ends
with markers falls back to the full route.

Open: the top's sign-off. Run 019 rebuilt the top on the tile of record:
setup +14.5 ps after the tree, -40.9 ps setup and -33.3 ps hold at FF after
the route, -6.6 ps and -5.9 ps after the first ECO round, and +6.7 ps setup
and +5.0 ps hold after the second, each with 0 router markers, on the
flow's extraction; then fill, GDS and views. Its `signoff run --record -j
8`, started by the make at 07:41, had passed lock, size (the corrected
planned size), design, structure, equiv, bench, coverage, mutants, rtl,
placement, grid, crossings, lvs, macros, drc and power when it was stopped
with the session; gatesim passed all 24 runs on the synthesized and final
netlists, the March C- BIST run among them from three random starts and
from all ones, and failed only because its pending row was stale (the row
is removed). Not finished, so not judged: routing, ir, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
and record. The
tree stage still takes 2,164 hold buffers; most of them sit on the gather
data inputs, whose registers lie in large clock taps that spread 38 to 45
ps inside at FF (run 019 record); six tree trials (port registers on
early taps, taps split, other trim cells) were worse or no better and were
not taken. The top's
last full `signoff run` (run 014) fails on these misses, each in
`signoff/pending` with its figure: static drop 3.36% VDD and 2.78% VSS at
workload current against the top's share of 1.8% (run 016's denser spine
straps give 0.96% as an estimate), 59 pins over the slew limit, 18 clock
pins over the clock slew limit at TT, and an output hold of -7.9 ps on one
scan output. Its gate-level runs, which stopped on a tile assertion then,
pass on run 019's netlists. Flat timing, the top's drop maps, the scan shift of all 81 chains
and `check-final` wait for a finished top; the figures of run 014 stand in
the table until then. `make -j2 signoff` runs the tile's sign-off beside the
top's build; make stops when a level's sign-off fails.

Known weakness of the ECO script: the router's marker report of an ECO
round is written to a file named `$drc_file` in the working folder, because
`tee` runs the route command without substituting its variables. The
round's marker count is read from the router's log and is not affected.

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
| `make -j2 signoff` | every level from its sources to GDS, `signoff run --record` of each level (the tile's beside the top's build), then the own scripts |
| `make reset-sim`, `make scan-sim` | four-state reset simulation in Icarus; scan shift through all 81 chains of the placed levels (`SCAN_STAGE=6_final` for the finished ones, as `make signoff` does) |
| `make flat-timing`, `make ir-maps`, `make check-final` | flat timing over both levels, drop maps at 1.25 times the virus current, SLVT share, utilization, channels and aspect |
| `make ci` | what CI runs: coverage of both levels and the top's mutants, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
