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

Both levels are signed off on the databases of record: one `make -j2
signoff` run (run 021, commit ba17245) gave SIGNOFF PASS at `orinoco_tile`
and at `orinoco_spmv`, and the project's own scripts passed (scan shift of
all 81 chains, four-state reset, flat timing with insertion and skew over
both levels, drop maps, SLVT share, utilization and channels).
`signoff/pending` is empty. Those databases were built by make from
committed files over runs 019 and 020; run 021 found every stage up to
date.

A rebuild from a clean checkout (run 022) does not repeat them exactly,
and its tile stopped in the first ECO round on a pin without an access
point. The ECO stages now fall back to the full route on such a stop
(commit bedea55). With it the rebuilt tile passed its own sign-off
(SIGNOFF PASS, setup +5.1 ps, hold +8.0 ps), and the rebuilt top has been
routed with 0 markers; its ECO rounds and sign-off are still to run, so
release 1.0 is not yet cut (see Release 1.0 below).

## Targets and results

Every figure names the run (a record under `runs/`) and the commit of the
flow that produced it. Figures of the top rest on the tile's Liberty view
and on the SRAM's typical-only model, so they are estimates where the
tile's inside or the SRAM's timing matters.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 on the RTL and on the synthesized and final netlists | bench `workload` in the sign-off of 021, ba17245 |
| Tile setup at SS, routed, sign-off | at least 0 | +1.7 ps | 021, ba17245 (databases of 019) |
| Tile hold at FF, sign-off | at least 0 | +8.0 ps | 021, ba17245 (databases of 019) |
| Tile insertion, clk pin to flops at SS | 220 ps (plan's share of 600 ps) | 214.7 ps mean, skew 29.3 ps | 021, ba17245 (databases of 019) |
| Top setup at SS, sign-off | at least 0 | +6.7 ps (an estimate on the tile's view) | 021, ba17245 (databases of 020) |
| Top hold at FF, sign-off | at least 0 | +0.9 ps, between two of the result stage's place registers (an estimate on the tile's view) | 021, ba17245 (databases of 020) |
| Clock insertion over both levels, flat | at most 600 ps | 499.9 min, 526.3 mean, 577.3 max at SS; 348.0 to 434.4 at FF | 021 flat timing, ba17245 |
| Skew over both levels, flat | at most 100 ps | 77.3 ps at SS, 86.4 ps at FF | 021 flat timing, ba17245 |
| Flat setup and hold over both levels | at least 0 | setup +1.8 ps at SS (inside a tile), hold +3.8 ps at FF (tile 5 into its result arrive register) | 021 flat timing, ba17245 |
| Tile utilization | 58% | 61.3% routed | 021 check-final, ba17245 |
| Channels between tiles | at most 12 um | 10.530 um | 021 check-final, ba17245 |
| Outline | about 2.5:1; die area goals 13,040 to 13,310 um^2 (tile) and 179,700 to 183,400 um^2 (top) | 673.758 x 269.460 um, 2.500:1 (181,551 um^2); tile 160.542 x 82.080 um (13,177 um^2) | 021 check-final, ba17245 |
| Tile static IR at workload current | 0.6% (tile share) | VDD 0.351% at 27.4 mW | 021 sign-off, ba17245 |
| Tile drop at 1.25 x virus current | part of 3% per rail over both levels | 0.423% VDD, 0.439% VSS | 021 drop map, ba17245 |
| Top static IR at workload current | 1.8% (top share) | 1.47% VDD, 1.02% VSS at 300 mW (an estimate: tile view and 6 mW SRAMs) | 021 sign-off, ba17245 |
| Static IR at 1.25 x virus current | 3% per rail over both levels | 2.257% VDD and 1.717% VSS over both levels (top 1.834% and 1.278% in the spine beside the SRAM banks, tile 0.423% and 0.439%) | 021 drop maps, ba17245 |
| Scan chains | at most 1,000 flops | all 81 chains shifted on the finished netlists of both levels (8 x 952/953 in each tile, 16 x 747/748 and 78 in the top, 72,998 flops) | 021, ba17245 |
| SLVT share | at most 32% of cells | 0.82% over the eight tiles and the top (4,356 of 531,914 cells) | 021 check-final, ba17245 |
| Top cell count | at most 75,000 (1.5 times the corrected 50,000) | 45,375 counted by the size check | size check of 021, ba17245 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (setup +1.7 ps, hold +8.0 ps, IR 0.351%, clock slew 39.9 ps at TT, 0 router markers) | 021, ba17245 (databases of 019) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (slack 36 of 36 items, clock slew 45.9 ps, IR 1.47%, DRC, LVS, gate-level runs with the BIST on the final netlist) | 021, ba17245 (databases of 020) |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the reference model and its cases, the RTL of both levels (frozen,
see below), a testbench of twelve runs that passes on the RTL and on the
synthesized and final netlists of both levels, coverage of both levels and
mutants in CI, and the sign-off of both levels (run 021). The March C-
memory test passes on the top's final netlist in the sign-off's gate-level
runs (run 021, the `bist` run from four fills of the unreset flops).

The databases of record were made by make from committed files. The tile
and the top's first stages were built from an empty build folder and
continued from their saved stages at 62a3262 (run 019): placement, clock
tree, routing, two ECO rounds with incremental routes, fill and GDS. The
top then took a third, targeted ECO stage at 9c385e7 (run 020), which
splits clock leaves over 50 ps, puts repeaters on data wires over 288 ps
and repairs hold at the registers fed by the tiles with 5 ps more
uncertainty. Run 021 ran both sign-offs and the own scripts on them at
ba17245. CI (`.ci/run`) passed from a clean clone with an empty HOME at
b04115e (13.0 min).

Open:

* A rebuild from a clean checkout does not repeat the databases of record.
  The clock tree stage's mirroring step flipped one cell more in run 022
  than in run 019 at the same thread count (two further runs of the stage
  agree with run 022; the cause was not found), and every later stage
  differs. The rebuilt tile's first ECO round then stopped on a pin
  without an access point (DRT-1231), and a second computation of all
  access points did not clear it. Since bedea55 such a stop sends the
  round to the full route, as markers already did. The rebuilt tile passes
  its sign-off (run 022). The rebuilt top was stopped in its first ECO
  round, goes on from its saved stages and has no sign-off yet. Until it
  passes, the sign-off of record rests on databases that the current flow
  would not make bit for bit, and the ECO stages of the current flow
  differ from those that made them in the fallback and in the shared file
  `flow/lib/eco.tcl` (the top's third stage with the shared steps gave the
  same database, run 022 record).
* The tree stage of the top takes 2,164 hold buffers. Most sit on the
  gather data inputs, whose registers lie in large clock taps that spread
  38 to 45 ps inside at FF (run 019 record); six tree trials were worse or
  no better and were not taken.
* Skew over both levels is 86.4 ps at FF, above the 85 ps aimed at for the
  last ECO and under the 100 ps limit.
* The H-tree branch placed 70 um from its sinks is a fault of the tree as
  built and is mended by the third ECO stage, not in the clock script.
* The tile's Liberty view reads more slack than flat timing at the tile
  pins (run 023): up to 44.9 ps of setup at SS at the tile's inputs and up
  to 6.9 ps of hold at FF on crossing paths within 20 ps of a miss, against
  the 5 ps that the third ECO stage keeps. The view's input checks are
  scalars for an input that switches in no time, and the model carries no
  on-chip-variation derate. `make view-compare` fails its 5 ps limit and
  is a listed miss; its figures come from the timer's pin slack property
  (wrong at some points, run 023 record), and no complete reading by path
  search has been made. Flat timing passes and is the timing of record
  across the tile boundary.

## Release 1.0

Release 1.0 is the commit from which `make signoff` and `make handoff`
pass on a clean checkout. No commit has done so yet: run 022 is that run
for bedea55 (started at ba17245, whose stages before the ECO it kept) and
is not finished. The release will be named here with the run and its
wall time. A clean checkout is rebuilt with

```
make -j2 signoff    # both levels to GDS, both sign-offs, the own scripts
make handoff        # views of both levels in build/handoff/
```

which takes about seven hours on 15 cores when no stage has to be routed
twice.

## Hand-off views

`make handoff` writes, for each level, the GDS, the LEF abstract, Liberty
at SS, TT and FF (each in a session of its own with the level's SPEF), the
final netlist, the SPEF, the constraints as written and a plain SDC for
each mode at the slow and fast corners. The top's sign-off of run 021
checked the tile's views as the top uses them: its `macros` check compared
the pins of the tile's LEF and Liberty, its timing used the tile's
Liberty at all three corners, and `levels` confirmed that the tile's GDS is
the one that passed its own sign-off. The top's own LEF and Liberty and the
SDC files are not checked by any run, because no level above uses them and
no view is committed for the `rebuilt` check.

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
| `make view-compare` | slack at every tile pin on the tile's Liberty view against flat timing (SS setup, FF hold); not part of `make signoff`, about two hours a corner |
| `make ci` | what CI runs: coverage of both levels and the top's mutants, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
