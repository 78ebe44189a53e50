# orinoco-spmv

Orinoco-spmv is the merge-path sparse matrix-vector engine of a sparse-solver
accelerator. It computes y = A x for one block of a CSR matrix at a time,
with eight hardened copies of the tile `orinoco_tile` and a top level
`orinoco_spmv` that holds a 2,048-entry row-pointer window in four
`fakeram_256x64` banks, the work distributor, the pointer arbiter, the fix-up
unit for rows split between tiles, a register port and a March C- memory
test. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
Each tile retires three FP32 nonzeros a cycle, so the block peaks at 24.

![finished top level: eight tiles above and below the spine, signal wires in the spine](runs/pictures/top_final_029.png)

Release 1.0 is commit 7ac712a. Both levels were rebuilt from a clean
checkout with an empty build folder by `make -j2 signoff` (run 022), and
signed off: SIGNOFF PASS at `orinoco_tile` (27 checks) and at
`orinoco_spmv` (29 checks). The project's own scripts passed on the same
databases (scan shift of all 81 chains, four-state reset, flat timing with
insertion and skew over both levels, drop maps, SLVT share, utilization
and channels), and `make handoff` wrote the views of both levels.
`signoff/pending` is empty. The comparison of the tile's Liberty view with
flat timing (`make view-compare`, run 023) fails its 5 ps limit and is a
listed miss; see the open list.

Release 1.0's top has three RTL faults and lenient hold constraints at
its ports, found after it was made and mended since. At LANES = 2 the
tiles were built at three lanes behind a two-lane top (LANES is now one
constant in `orinoco_pkg`, 78416b2). `claim_valid` stayed high for three
cycles into a core reset, so the claim of an abandoned block could be
transferred, and a STATUS read in the cycle in which the memory test ended
showed neither BIST_BUSY nor BIST_DONE (fbf394e). At FF the neighbours'
clock was stated as 330 ps, while the core-clock inputs' hold was timed
from the block's mean arrival (384.6 ps), and no output had to hold past
it. The neighbours' clock at FF is now 432 ps, the ratio of the block's
own tree, and both port minimums follow it (62ba839). The output delays
also take out the move that the derates give the register they refer to,
which had let an output's hold check at FF end 24.7 ps before the
neighbours' edge (29e1c79, run 029). The testbench has a test for each RTL
fault (a two-lane build in `make test`, and checks in the `core_reset` and
`bist` runs) that fails on release 1.0's RTL, and flat timing times every
core port against the neighbours' clock and fails on the constraints of
release 1.0 and of 62ba839 (run 029). None of this changes the tile's
netlist at three lanes. The tile was built again with the mends and signed
off (run 028), and the top was laid out again on the corrected constraints
and signed off (run 029). Rows of the table below marked "present" come from those runs;
the other figures of the top are release 1.0's, of the RTL before the
mends.

Release 1.1 is in progress. Its flow writes Liberty
views that are meant to bound their layout (run 026), runs one ECO stage
in rounds judged on their own extraction (run 025) and places the top's
clock leaves in its clock script (run 024). Each of its levels has been
signed off: the tile in run 028 and again in runs 030 and 031, the top in
run 029 at 23363a2, and the own scripts pass on the databases of runs 028
and 029 except the comparison of the views with flat timing (a listed
miss). Release 1.1 is made when one `make -j2 signoff` from a clean
checkout signs off both levels. The one of runs 030 and 031 signed off
the tile, and the top's sign-off has not run yet; see the open list. The
figures below are release 1.0's unless a row says otherwise.

## Targets and results

Every figure names the run (a record under `runs/`) and the commit of the
flow that produced it. Figures of the top rest on the tile's Liberty view
and on the SRAM's typical-only model, so they are estimates where the
tile's inside or the SRAM's timing matters.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 on the RTL and on the synthesized and final netlists | bench `workload` in the sign-off of 022, 7ac712a |
| Tile setup at SS, routed, sign-off | at least 0 | +5.1 ps | 022, 7ac712a |
| Tile hold at FF, sign-off | at least 0 | +8.0 ps | 022, 7ac712a |
| Tile insertion, clk pin to flops at SS | 220 ps (plan's share of 600 ps) | 214.8 ps mean, skew 30.5 ps | 022, 7ac712a |
| Top setup at SS, sign-off | at least 0 | +10.1 ps, gather input into its west register (an estimate on the tile's view) | 022, 7ac712a |
| Top hold at FF, sign-off | at least 0 | +5.0 ps, pointer arbiter's return stage (an estimate on the tile's view) | 022, 7ac712a |
| Clock insertion over both levels, flat | at most 600 ps | 505.9 min, 531.8 mean, 583.3 max at SS; 356.5 to 417.3 at FF | 022 flat timing, 7ac712a |
| Skew over both levels, flat | at most 100 ps | 77.4 ps at SS, 60.8 ps at FF | 022 flat timing, 7ac712a |
| Flat setup and hold over both levels | at least 0 | setup +6.7 ps at SS (inside tile 3), hold +4.2 ps at FF (tile 1 into its result arrive register) | 022 flat timing, 7ac712a |
| Tile view against flat timing at the tile pins | view at most 5 ps above flat | setup up to +44.9 ps at the tile inputs, hold up to +6.9 ps within 20 ps of a miss (pin slack property; listed miss) | 023, ba16df2 on the databases of 019 and 020 |
| Tile views against the tile's netlist and SPEF in a wrapper, present views script | view at most 0.5 ps above the layout | SS setup: inputs -38.1 to 0.0, outputs -0.1 to +0.1 ps; FF hold: inputs -27.0 to 0.0, outputs -0.1 to 0.0 ps (tile route stage, not the finished tile; TT not read) | 026, 06092f2 |
| View accuracy in place (`make view-compare`), tile pins and top ports, SS setup and FF hold | view at most 5 ps above flat | fails (listed miss): tile inputs up to +16.0 ps at SS (none within 20 ps of a miss), tile FF hold +2.4 ps; top gather inputs up to +12.6 ps at FF hold (+10.9 ps at 18.9 ps of flat slack); the resets +534.6 ps at SS | 029, bbf9eb6, present views of the finished levels |
| Tile utilization | 58% | 61.3% routed | 022 check-final, 7ac712a |
| Channels between tiles | at most 12 um | 10.530 um | 022 check-final, 7ac712a |
| Outline | about 2.5:1; die area goals 13,040 to 13,310 um^2 (tile) and 179,700 to 183,400 um^2 (top) | 673.758 x 269.460 um, 2.500:1 (181,551 um^2); tile 160.542 x 82.080 um (13,177 um^2) | 022 check-final and sign-off goals, 7ac712a |
| Tile static IR at workload current | 0.6% (tile share) | VSS 0.351%, VDD 0.338% at 27.4 mW | 022, 7ac712a |
| Tile drop at 1.25 x virus current | part of 3% per rail over both levels | 0.423% VDD, 0.438% VSS | 022 drop map, 7ac712a |
| Top static IR at workload current | 1.8% (top share) | 1.39% VDD, 1.02% VSS at 300 mW (an estimate: tile view and 6 mW SRAMs) | 022, 7ac712a |
| Static IR at 1.25 x virus current | 3% per rail over both levels | 2.157% VDD and 1.708% VSS over both levels (top 1.734% and 1.270% in the spine beside the SRAM banks, tile 0.423% and 0.438%) | 022 drop maps, 7ac712a |
| Scan chains | at most 1,000 flops | all 81 chains shifted on the finished netlists of both levels (8 x 952/953 in each tile, 16 x 747/748 and 78 in the top, 72,998 flops) | 022, 7ac712a |
| SLVT share | at most 32% of cells | 0.81% over the eight tiles and the top (4,320 of 531,962 cells) | 022 check-final, 7ac712a |
| Top cell count | at most 75,000 (1.5 times the corrected 50,000) | 45,375 counted by the size check | size check of 022, 7ac712a |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (setup +5.1 ps, hold +8.0 ps, IR 0.351%, clock slew 40.7 ps at TT, 0 router markers) | 022, 7ac712a |
| Tile sign-off, release 1.1 build | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, the same figures as release 1.0 (ECO stage in two rounds) | 027, 06092f2 |
| Tile sign-off, present RTL | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, the same figures as release 1.0 (the tile's netlist is unchanged) | 028, 215091c |
| Tile sign-off, one build of both levels from an empty build folder | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (setup +1.7 ps at SS, hold +8.0 ps at FF, IR 0.351% at 27.41 mW, clock slew 39.9 ps, 0 router markers; the figures of run 019) | 031, c0f5613 (the databases of 030) |
| Top, present RTL and constraints, ECO stage on its own extraction | at least 0 | setup +5.7 ps at SS, hold +5.0 ps at FF, 0 markers, after three rounds | 029, 29e1c79 |
| Flat timing over both levels, present RTL and constraints | at least 0; insertion at most 600 ps, skew at most 100 ps | setup +5.4 ps at SS (gather input into its west register), hold +5.0 ps at FF (west gather register into a register that drives a tile's gather pins); insertion 491.3 min, 515.4 mean, 567.3 max at SS; skew 75.9 ps SS, 73.2 ps FF | 029 flat timing, bbf9eb6 |
| Core-clock ports against the neighbours' clock (600 ps SS, 432 ps FF), flat, present | at least 0, and the constraints at most 0.1 ps more lenient at any port | output hold +8.6 ps and input hold +85.4 ps at FF, input setup +40.1 ps and output setup +69.7 ps at SS; constraints 0.0 ps more lenient (4,552 port checks) | 029 flat timing, bbf9eb6 |
| Scan chains, present RTL | at most 1,000 flops | all 81 chains shifted on the finished netlists, 72,998 flops | 029, bbf9eb6 |
| SLVT, utilization, channels, aspect, present RTL | 32%, 58%, 12 um, 2.5:1 | 0.85% (4,523 of 533,212 cells), 61.3%, 10.530 um, 2.500 | 029 check-final, bbf9eb6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (slack 36 of 36 items, clock slew 45.8 ps, skew 68.6 ps, IR 1.39%, DRC, LVS, gate-level runs with the BIST on the final netlist) | 022, 7ac712a |
| Top sign-off, present RTL and constraints | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (setup +6.0 ps at SS, hold +5.0 ps at FF, output hold +6.3 ps at FF, clock slew 35.1 ps at TT, 0 markers, DRC, LVS, 24 gate-level runs, IR 1.347% VDD and 1.125% VSS at 302.7 mW, an estimate on the tile's view and 6 mW SRAMs) | 029, 23363a2 |
| Static IR at 1.25 x virus current, present | 3% per rail over both levels | 2.107% VDD and 1.845% VSS over both levels (top 1.684% and 1.407% in the spine beside the SRAM banks, tile 0.423% and 0.438%) | 029 drop maps, 23363a2 |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table
(`doc/`), the reference model and its cases, the RTL of both levels (frozen,
see below), a testbench of twelve runs that passes on the RTL and on the
synthesized and final netlists of both levels (with the checks added after
release 1.0, in the gate-level runs of the top's sign-off in runs 028 and
029), coverage of both levels and
mutants in CI, and the sign-off of both levels on databases rebuilt from a
clean checkout (run 022). The March C- memory test passes on the top's
final netlist in the sign-off's gate-level runs of run 022 (the `bist` run
from four fills of the unreset flops). CI (`.ci/run`) passed from a clean
clone with an empty HOME and no user Python on the path at 4edd6a3 (39
minutes, beside a build of both levels); the commits after it change
records and the README.

Run 022 began at ba17245 and went on at bedea55, 5e0720d and 7ac712a from
its saved stages, because make redoes a stage only when the content of its
inputs changes. After the run, every stage's stamp was computed again at
7ac712a and none changed, so every stage of the run was made from the
inputs of 7ac712a (run 022 record). Equal inputs do not give equal
databases: a rebuild of 160a3f0 on another machine gave the same figures
up to the top's route and then one more hold buffer in its first ECO round,
and ended at +7.3 ps of top setup at SS against the release's +10.1 ps
(hold +5.0 ps in both, flat setup +6.3 against +6.7 ps). The earlier databases of record (runs 019 to 021) are
superseded.

Open:

* Release 1.1 is not made. One `make -j2 signoff` from a clean checkout
  with an empty build folder, begun at f1ec5b9 (run 030) and continued at
  c0f5613 (run 031), signed off the tile and was stopped in the top's ECO
  stage, in its third round (round 2: +7.1 ps setup, +3.7 ps hold, 0
  markers, 5 slew repairs and 2 slow data nets left). The top's finish, views, sign-off and own
  scripts of that build have not run. `runs/signoff.csv`
  holds the tile's rows of that build and the top's rows of run 029.
* After a setup repair (`repair_timing`) in an OpenROAD session, a slew
  repair (`repair_design`) that builds its trees from the global route
  can stop on a net that the setup repair left unchanged (RSZ-0074), and
  a new global route in the session does not clear it (run 031). The
  cause inside the tool was not found. No session of the flow repairs
  slew after setup: each ECO round repairs slew first, and the count of
  what a next round would repair opens the round's saved database.
* The neighbours' clock at FF (432 ps) is 600 ps at the ratio of the
  block's own tree between SS and FF (0.72 in runs 022 and 028). A
  neighbour whose tree scales otherwise moves the port minimums, and the TT
  figure (0.83) is an estimate.
* The Liberty views read more slack than flat timing in place (`make
  view-compare` on the finished levels of runs 028 and 029, the first read
  of the present views script on finished databases): up to 16.0 ps at 118
  tile inputs at SS setup, none of them within 20 ps of a miss, and up to
  12.6 ps at FF hold at the top's inputs, 384 of them over 5 ps (366
  gather, 16 pointer and 2 `result_ready` inputs), where
  `gather_data[1402]` reads 29.8 ps on the top's view and 18.9 ps flat.
  The tile's FF hold is within the 5 ps limit (+2.4 ps). Release 1.0's
  tile view read up to 44.9 ps (run 023). The cause of the top's input
  hold difference was not read. The tile's pin transitions
  (`flow/orinoco_tile/view_transitions.tcl`) are a bootstrap from an
  unrouted top and must be written again from a finished top; if that top
  gives any tile pin a transition outside them, the top is built again on
  the new views. `signoff/pending` lists `view-compare` with these
  figures.
* The views cannot carry the resets' `set_max_delay` without clock
  latency: the top's view read `rst_n` 640.6 ps above flat on a provisional
  top (run 026) and 534.6 ps above it on the finished top (run 029). A chip-level check sets that bound itself (integration
  notes). Output arcs bound setup at SS and TT and hold at FF only.
* Release 1.0's third ECO stage judged hold on the wires of the round
  before it (run 022). Release 1.1 replaces the four stages with one stage
  in rounds, each judged on its own extraction (run 025); it has run on
  both levels (runs 028 and 029).
* The tile's first ECO round stops its incremental route on DRT-1231 at
  `u_input_buffer.storage[7][134]` SE and routes every net again (about 45
  minutes more, 0 markers). The pin keeps its access point throughout; the
  cause inside the router is not known (run 025). Where the tile's tree
  stage mirrors 24,663 cells (runs 019 and 030), the round routes
  incrementally. The top's first ECO round in run 028 stops the same way at the SE pin of
  `tile_gather_data[751]$_DFF_P_` and routes every net again; in run 029,
  on other edits, it routed incrementally.
* A rebuild does not repeat earlier databases bit for bit. The tile's clock
  tree stage mirrors 24,663 cells on some machines (runs 019 and 030) and
  24,664 on others (runs 022 to 028), and the tile's later figures follow
  from that count; the cause was not found. A rebuild of 160a3f0 on
  another machine parted from run 022 at the top's first ECO round, one
  hold buffer apart, and ended 2.8 ps lower in top setup. On one machine
  the ECO repeats byte for byte; no flow fault was found (run 025). The top's first ECO round,
  run twice from one route stage under different machine loads, gave
  byte-identical databases (run 028).
* The tree stage of the top takes about 2,100 hold buffers (2,178 in run
  022). 1,734 of them sit on the 384 gather registers of tiles 0 and 4 at
  the west edge, about 13 ps of wire from their ports, where the input's
  reference clock is taken early and the capture clock late with no common
  path credit (37 ps at FF). The clock tree cannot take that out within the
  skew limit (run 024); the input constraint or the placement of those
  registers is where it could be changed. Six earlier tree trials were
  worse or no better. The input delays keep the derate move of the
  register they refer to, which the output delays take out (29e1c79), so
  the inputs are timed more strictly than the neighbours' clock needs: by
  37.4 ps at SS setup and 85.0 ps at FF hold at the worst input of run
  028's top (flat timing, run 029).
* The tile's port budgets refer to the tile's own reference register in
  the same way, so its output budgets move with that register's derates.
  The tile's outside is the top's registers on the same clock tree, and
  every path across the tile boundary is timed in flat timing and in the
  top's sign-off with the tile's views; the tile's budgets were not
  changed.
* The first CI run at bbf9eb6 stopped in the mutants check with "Text file
  busy" when the sign-off command's mutant runner started a bench script;
  the second run of the same commit passed. The cause was not followed
  further.
* The H-tree branch of release 1.0 placed 70 um from its sinks is fixed in
  the clock script of release 1.1 (run 024). On the routed top of run 027
  every register and gate clock pin lies within 24.3 um of its driver, the
  worst register clock slew is 40.3 ps at SS, and the first ECO round
  split no clock leaf. Flat insertion and skew of the new tree are not
  read yet (about 515 to 583 ps at SS from the route stage, an estimate).

## Release 1.0

Release 1.0 is commit 7ac712a: `make -j2 signoff` and `make handoff` passed
from a clean checkout with an empty build folder (run 022). The run took
8 h 37 min of make time in five invocations of `make -j2 signoff`, each
going on from the stages saved by the one before; about 1.5 h of it was
work redone after stops (run 022 record). A clean
checkout is rebuilt with

```
make -j2 signoff    # both levels to GDS, both sign-offs, the own scripts
make handoff        # views of both levels in build/handoff/
```

which takes about eight hours on 15 cores and needs about 21 GB at its
peak (the top's ECO routes); run nothing large beside it.

After 7ac712a, 8d0cb55 changed records, pictures and documents, and
6e54a93 moved the steps that flat timing and view-compare share into
`scripts/flat_timing/common.tcl`. Everything from d5fe6d9 on belongs to
release 1.1.

## Release 1.1

Release 1.1 is not yet made. What changed since release 1.0:

* Liberty views written with each pin's transition bounds, derate margins
  on their constraints and the layout's output arcs, with a header that
  names them, and checks of them (`make tile-views-check`,
  `make top-views-check`, `make tile-view-transitions-check`; run 026).
* `make view-compare` at every tile pin of all eight copies and every port
  of the top, by path search, in three parallel sessions (about 14 minutes
  for both corners on a provisional top), and the last step of
  `make signoff`.
* One ECO stage a level in rounds (run 025), and the top's clock leaves
  placed by the clock script (run 024). After each round a session of its
  own counts, on the round's saved database, what a next round would
  repair (run 030).
* CI puts pytest in a virtual environment under `build/` instead of into
  the first `python3` on the path.
* The mends of the top's RTL and port constraints named at the top of this
  file, with their tests (`make bench-lanes` in `make test`).

The build of run 027 stopped before the top's ECO stage and has release
1.0's top RTL, so it is superseded. Run 028 built both levels with the RTL
mends and signed off the tile (SIGNOFF PASS, 27 checks, the same figures
as release 1.0). Its top was signed off too, on the constraints of 62ba839,
which run 029 found lenient at the outputs, so run 029 built the top again
on 29e1c79 beside run 028's tile and signed it off (SIGNOFF PASS, 29
checks, at 23363a2). The two levels were built in two runs into two build
folders, not by one `make -j2 signoff` from a clean checkout. A top routed on the bootstrap transitions file gives
the tile pins transitions outside it (run 027), so the file is to be
written from a finished top and the top built again on the views that
follow. A clean checkout is built as for release 1.0, with
`make -j2 signoff` and `make handoff`.

## Hand-off views

`make handoff` writes, for each level, the GDS, the LEF abstract, Liberty
at SS, TT and FF (each in a session of its own with the level's SPEF), the
final netlist, the SPEF, the constraints as written and a plain SDC for
each mode at the slow and fast corners. The top's sign-off of run 022
checked the tile's views as the top uses them: its `macros` check compared
the pins of the tile's LEF and Liberty, its timing used the tile's
Liberty at all three corners, and `levels` confirmed that the tile's GDS is
the one that passed its own sign-off (all in run 022). The top's own
Liberty views are compared with flat timing at every port by `make
view-compare` and with the top's netlist by `make top-views-check`; neither
has read the views of a finished top yet. The top's LEF and the SDC files
are not checked by any run, because no level above uses them and no view is
committed for the `rebuilt` check.

## RTL freeze

The RTL is frozen at commit a9b450d. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. Since then the simulation-only assertions wait for eight cycles of
reset before they are armed (32c9403, for the top's gate-level runs). The
synthesized netlists of both levels differ from the earlier ones only in
the mapper's numbering and were shown equivalent; the tile's database of
run 014 was built from the RTL before that change, and run 017 rebuilt it
from the current RTL. After release 1.0 the top's RTL changed for the
three faults named at the top of this file, each with a failing test:
fbf394e (`claim_valid` in a core reset, the memory test's finish pulse)
and 78416b2 (LANES from `orinoco_pkg`). The first changes the top's
netlist only, and the second leaves the synthesized netlists of both levels
byte-identical.
The outlines at freeze, now goals on the die area in the limits:

| Level | Die | Area | From |
|---|---|---|---|
| `orinoco_tile` | 160.542 x 82.080 um | 13,177 um^2 | 6,850 um^2 synthesized x 1.071 growth / 0.58, core 158.382 x 79.920 um; 61.6% after routing (run 008) |
| `orinoco_spmv` | 673.758 x 269.460 um | 181,551 um^2 | four tiles at a 171.072 um pitch (10.530 um channels), two tile rows and a 105.30 um spine, 2.50:1 |

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy (CI puts pytest in a virtual environment under
`build/python`), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The constraints
source `/opt/signoff/sdc.tcl` of the sign-off command for the mean clock
arrival.

| Command | What it does |
|---|---|
| `make test` | model unit tests, the four-state reset simulation, then the testbench of both levels through `signoff run --only lock,design,bench` |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of a level; a stage is redone only when its inputs change |
| `make tile-cts`, `tile-route`, `tile-eco`, `tile-finish` (and `top-...`) | clock tree, routing, the ECO stage's repair rounds on the routed database (table in `reports/5_eco_rounds.txt`), fill and GDS with netlist and SPEF |
| `make tile-views`, `make top-views` | LEF and one Liberty file per corner, each written in its own session from the finished level with each pin's transition bounds and derate margins |
| `make tile-views-check`, `make top-views-check` | each Liberty view against the level's netlist and SPEF in a wrapper, at both ends of each pin's transition bounds; fails above 0.5 ps |
| `make tile-view-transitions`, `make tile-view-transitions-check` | the tile's pin transitions from a top database (`TILE_TRANSITIONS_TOP`), and the check that a top stays within them |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, the constraints as written and a plain SDC for each mode at the slow and fast corners, for both levels in `build/handoff/` |
| `make -j2 signoff` | every level from its sources to GDS, `signoff run --record` of each level (the tile's beside the top's build), then the own scripts |
| `make reset-sim`, `make scan-sim` | four-state reset simulation in Icarus; scan shift through all 81 chains of the placed levels (`SCAN_STAGE=6_final` for the finished ones, as `make signoff` does) |
| `make flat-timing`, `make ir-maps`, `make check-final` | flat timing over both levels, drop maps at 1.25 times the virus current, SLVT share, utilization, channels and aspect |
| `make view-compare` | slack at every tile pin on the tile's Liberty view and at every port of the top on the top's view, against flat timing (SS setup, FF hold), by path search; the last step of `make signoff` |
| `make ci` | what CI runs: coverage of both levels and the top's mutants, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
