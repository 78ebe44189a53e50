# orinoco-spmv

Orinoco-spmv is the merge-path sparse matrix-vector engine of a sparse-solver
accelerator. It computes y = A x for one block of a CSR matrix at a time,
with eight hardened copies of the tile `orinoco_tile` and a top level
`orinoco_spmv` that holds a 2,048-entry row-pointer window in four
`fakeram_256x64` banks, the work distributor, the pointer arbiter, the fix-up
unit for rows split between tiles, a register port and a March C- memory
test. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
Each tile retires three FP32 nonzeros a cycle, so the block peaks at 24.

![finished top level: eight tiles above and below the spine, signal wires in the spine](runs/pictures/top_final_020.png)

The design is not yet signed off. The tile is: built by `make -j2 signoff`
from an empty build folder on the current RTL, its `signoff run` gives
SIGNOFF PASS (run 019 at commit 62a3262, repeated in run 020). The top of
run 020 (commit 9c385e7, run 019's databases with a third, targeted ECO
stage) passes every check of its `signoff run` in substance, but the run
ends in SIGNOFF FAIL because two of its pending rows (electrical, clocks)
no longer had anything under them; the rows are removed, and the next full
run of the top's sign-off is expected to give the verdict. `signoff/pending`
is empty.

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
| Top setup at SS, routed, after the third ECO stage | at least 0 | +6.6 ps (flow's extraction) | 020, 9c385e7 |
| Top hold at FF, after the third ECO stage | at least 0 | +0.9 ps (flow's extraction, between two of the result stage's place registers at the constraints' 8 ps) | 020, 9c385e7 |
| Top sign-off timing | at least 0 | setup and hold met in both modes at every corner (slack, 36 of 36 items) | 020 sign-off, 9c385e7 |
| Clock insertion over both levels, flat | at most 600 ps | 499.9 min, 526.3 mean, 577.3 max at SS; 348.0 to 434.4 at FF | 020 flat timing, 9c385e7 |
| Skew over both levels, flat | at most 100 ps | 77.3 ps at SS, 86.4 ps at FF | 020 flat timing, 9c385e7 |
| Flat setup and hold over both levels | at least 0 | setup +1.8 ps at SS (inside a tile), hold +3.8 ps at FF (tile 5 into its result arrive register) | 020 flat timing, 9c385e7 |
| Tile utilization | 58% | 61.3% routed | 020 check-final, 9c385e7 |
| Channels between tiles | at most 12 um | 10.530 um | 020 check-final, 9c385e7 |
| Outline | about 2.5:1; die area goals 13,040 to 13,310 um^2 (tile) and 179,700 to 183,400 um^2 (top) | 673.758 x 269.460 um, 2.500:1 (181,551 um^2); tile 160.542 x 82.080 um (13,177 um^2) | 020 check-final, 9c385e7 |
| Tile static IR at workload current | 0.6% (tile share) | VDD 0.351% at 27.4 mW | 019 sign-off, 62a3262 |
| Tile drop at 1.25 x virus current | part of 3% per rail over both levels | 0.423% VDD, 0.439% VSS | 019 drop map, 62a3262 |
| Top static IR at workload current | 1.8% (top share) | 1.47% VDD, 1.02% VSS at 300 mW (an estimate: tile view and 6 mW SRAMs) | 020 sign-off, 9c385e7 |
| Static IR at 1.25 x virus current | 3% per rail over both levels | 2.257% VDD and 1.717% VSS over both levels (top 1.834% and 1.278% in the spine beside the SRAM banks, tile 0.423% and 0.439%) | 020 drop maps, 9c385e7 (tile 019, 62a3262) |
| Scan chains | at most 1,000 flops | all 81 chains shifted on the finished netlists of both levels (8 x 952/953 in each tile, 16 x 747/748 and 78 in the top, 72,998 flops) | 020, 9c385e7 |
| SLVT share | at most 32% of cells | 0.82% over the eight tiles and the top (4,356 of 531,914 cells) | 020 check-final, 9c385e7 |
| Top cell count | at most 75,000 (1.5 times the corrected 50,000) | 45,375 counted by the size check | size check of 020, 9c385e7 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (setup +1.7 ps, hold +8.0 ps, IR 0.351%, clock slew 39.9 ps at TT, 0 router markers) | 019, 62a3262; repeated in 020 |
| Top sign-off | SIGNOFF PASS | every check passes in substance (clock slew, electrical, slack, ir, drc, lvs, gatesim with the BIST among them); the verdict is SIGNOFF FAIL only on the two pending rows (electrical, clocks) that the run found empty, since removed | 020, 9c385e7 |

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
e2db9f1 (13.5 min).

The ECO stage routes incrementally. Its route stopped on pins without an
access point (DRT-1231) in every incremental round of runs 014 to 018: the
access points were computed before the repair and kept by the router for the
old placement. Without that call, the router computes them on the repaired
placement, and only the nets that the repair touched are routed again. The
tile's two rounds end with 0 markers in about 16 minutes each (the full
route of run 018 took 51), and the top's first round routed its 2,469
changed nets from 8,100 markers to 0 (run 019). A route that still ends
with markers falls back to the full route.

The top of record is run 020 (commit 9c385e7): run 019's databases
(built by make from an empty build folder at 62a3262) with a third ECO
stage, `5_eco_3`, made by make from committed files. Run 019's second round
ended at +6.7 ps setup and +5.0 ps hold on the flow's extraction, and its
sign-off failed only on clock slew at TT (38 pins up to 95.1 ps, an H-tree
branch 70 um from eight of its sinks and clock-gate leaves of 32
registers) and one gather wire at 321.6 ps against 320 ps; flat timing read
-1.2 ps of hold at a tile crossing that the views put at +5.4 ps. The third
stage splits each clock leaf over 50 ps at SS between its buffer and a copy
of it, puts a repeater on each data net over 288 ps, and repairs hold at the
3,196 registers fed by the tiles with 5 ps more uncertainty (8 leaves, 3
repeaters, 119 hold buffers, 263 nets routed again to 0 markers, 24 min).
The top's `signoff run --record -j 8` of run 020 then passes 27 checks, and
clocks and electrical fail only because their pending rows were empty (no
clock pin over 60 ps at TT, no pin over 320 ps). Those rows are removed, so
`signoff/pending` is empty. Flat timing, the scan shift of all 81 chains,
the reset simulation, `check-final` and the drop maps pass on run 020's
databases.

Open: the top's SIGNOFF PASS verdict, which needs one more `signoff run` of
the top on the same databases (about 95 minutes at 8 cores), and then the
release. The tree stage still takes 2,164 hold buffers; most sit on the
gather data inputs, whose registers lie in large clock taps that spread 38
to 45 ps inside at FF (run 019 record); six tree trials were worse or no
better and were not taken. Skew over both levels is 86.4 ps at FF, above
the 85 ps aimed at for the last ECO and under the 100 ps limit. The H-tree
branch far from its sinks is a fault of the tree as built and is mended by
the ECO stage, not in the clock script. `make -j2 signoff` runs the tile's
sign-off beside the top's build; make stops when a level's sign-off fails,
so run 020's own scripts were run by their make targets after it.

Known weakness of the ECO rounds (`flow/scripts/eco.tcl`): the router's
marker report is written to a file named `$drc_file` in the working folder,
because `tee` runs the route command without substituting its variables.
The round's marker count is read from the router's log and is not affected.
The third stage (`flow/scripts/eco_fix.tcl`) passes the command as a list and
writes its report where it belongs.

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
