# orinoco-spmv

Orinoco-spmv is the merge-path sparse matrix-vector engine of a sparse-solver
accelerator. It computes y = A x for one block of a CSR matrix at a time,
with eight hardened copies of the tile `orinoco_tile` and a top level
`orinoco_spmv` that holds a 2,048-entry row-pointer window in four
`fakeram_256x64` banks, the work distributor, the pointer arbiter, the fix-up
unit for rows split between tiles, a register port and a March C- memory
test. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
Each tile retires three FP32 nonzeros a cycle, so the block peaks at 24.

![placed top level: eight tiles around the spine with the four SRAM banks](runs/pictures/top_place.png)

The design is not signed off. The tile has been taken through clock tree,
routing, ECO and GDS, and its full `signoff run` of run 012 gives SIGNOFF
PASS. The top is routed with no marker (run 013) but has not been through its
ECO, fill and GDS, and has no sign-off run.

## Targets and results

Every figure names the run (a record under `runs/`) and the commit of the
flow that produced it. Figures of the top rest on the tile's Liberty view
and on the SRAM's typical-only model, so they are estimates where the
tile's inside or the SRAM's timing matters.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 | bench `workload`, CI at a9b450d |
| Tile setup at SS, routed, sign-off | at least 0 | +2.4 ps | 012, e9aebe7 |
| Tile hold at FF, sign-off | at least 0 | +0.5 ps | 012, e9aebe7 |
| Tile insertion, clk pin to flops at SS | 220 ps (plan's share of 600 ps) | 188.5 min, 213.2 mean, 232.2 max; skew 43.7 ps | 012, e9aebe7 |
| Top setup at SS, after the tree | at least 0 | -41.7 ps (scan inputs into the tiles timed in functional mode, `claim_ready`); -60.3 ps at global route | 011, e9aebe7 |
| Top hold at FF, after the tree | at least 0 | +3.2 ps | 011, e9aebe7 |
| Clock insertion over both levels | at most 600 ps | about 530 ps, estimate from the two levels' reports (tile pins at 269 ps after the top's tree plus the tile's 190 to 260 ps of run 008; spine flops up to 509 ps) | 011 and 008; flat timing not run |
| Skew over both levels | at most 100 ps | about 70 ps, same estimate | 011 and 008; flat timing not run |
| Tile utilization | 58% | 61.4% routed (57.9% placed) | 012, e9aebe7 |
| Channels between tiles | at most 12 um | 10.530 um | 009, da6e5e8 |
| Outline | about 2.5:1 | 673.758 x 269.460 um, 2.50:1 | 009, da6e5e8 |
| Tile static IR at workload current | 0.6% (tile share) | VDD 0.406% at 27.4 mW | 012 sign-off, e9aebe7 |
| Static IR at 1.25 x virus current | 3% per rail over both levels | tile alone 0.507% VDD, 0.419% VSS; top not run | 012 drop map |
| Scan chains | at most 1,000 flops | tile 8 x 952/953 shifted on the finished netlist; top 16 x 747 + 78 placed | 012; 004 |
| SLVT share | at most 32% of cells | tile 0.6%, top 2.0% after the tree | 012, 011 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass (IR 0.406%, setup +2.4 ps, hold +0.5 ps, clock slew 40.7 ps, skew 33.8 ps by its own count) | 012, e9aebe7 |
| Top detailed route | no router marker | 0 markers after 5 iterations, with the M6 straps clear of the edge pins; setup -45.2 ps, hold -51.4 ps extracted, before the ECO | 013, 582587c |
| Top sign-off | SIGNOFF PASS | not run: no finished top | 009 |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the RTL of both levels (frozen, see below),
a testbench of twelve runs that passes at both levels, coverage of both
levels and mutants in CI, and the tile from placement through clock tree,
routing, ECO, fill and GDS with its hand-off views. The tile of run 012
passes every check of its `signoff run`. Its worst drop of run 008 (a rail
midway between two M5 straps under a clock buffer, 0.718% at workload
current) is cleared by M5 straps at 2.7 um over the whole core, and its
clock slew and slew misses by smaller clock clusters and a slew repair in
the ECO (run 012). The four-state reset simulation and the scan shift
through every chain of the finished tile of run 008 pass; the scan shift
has not been repeated on the tile of run 012.

Open: the top. With a free track beside each edge pin, its clock nets
named apart from their buffers (run 011) and the spine's M6 straps clear of
the edge pins, its detailed route finishes with no marker (run 013), at
-45.2 ps setup and -51.4 ps hold before the ECO stage. The top built so far
uses the tile views of run 008 and must be rebuilt on the tile of run 012. So the top has no finished
database, no sign-off run and no drop map yet, and flat timing over both
levels has not been run. The list of misses with their figures is
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit a9b450d. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. The outlines at freeze, which are to join the limits:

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make signoff` | every level from its sources to GDS, `signoff run` of each level, then the own scripts |
| `make reset-sim`, `make scan-sim` | four-state reset simulation in Icarus; scan shift through all 81 chains of the placed levels (`SCAN_STAGE=6_final` for the finished ones, as `make signoff` does) |
| `make flat-timing`, `make ir-maps`, `make check-final` | flat timing over both levels, drop maps at 1.25 times the virus current, SLVT share, utilization, channels and aspect |
| `make ci` | what CI runs: coverage of both levels and the top's mutants, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
