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
routing, ECO and GDS and through a full `signoff run`. The top has its clock
tree; its routing has not converged yet.

## Targets and results

Every figure names the run (a record under `runs/`) and the commit of the
flow that produced it. Figures of the top rest on the tile's Liberty view
and on the SRAM's typical-only model, so they are estimates where the
tile's inside or the SRAM's timing matters.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 | bench `workload`, CI at a9b450d |
| Tile setup at SS, routed, sign-off | at least 0 | -0.2 ps on 1 of 15,249 endpoints | 008, da6e5e8 (ECO of run 010: +6.0 ps, flow 0a69e3f) |
| Tile hold at FF, sign-off | at least 0 | +0.5 ps | 008, da6e5e8 |
| Tile insertion, clk pin to flops at SS | 220 ps (plan's share of 600 ps) | 189.6 min, 215.6 mean, 259.4 max; skew 69.7 ps | 008, da6e5e8 |
| Top setup at SS, after the tree | at least 0 | -71.8 ps, all on `result_ready` to the output registers | 009, da6e5e8 |
| Top hold at FF, after the tree | at least 0 | +3.0 ps | 009, da6e5e8 |
| Clock insertion over both levels | at most 600 ps | about 540 ps, estimate from the two levels' reports (tile pins 278 to 280 ps plus the tile's 190 to 260 ps; spine flops 480 to 510 ps) | 009 and 008; flat timing not run |
| Skew over both levels | at most 100 ps | about 72 ps, same estimate | 009 and 008; flat timing not run |
| Tile utilization | 58% | 61.6% routed (57.9% placed) | 008, da6e5e8 |
| Channels between tiles | at most 12 um | 10.530 um | 009, da6e5e8 |
| Outline | about 2.5:1 | 673.758 x 269.460 um, 2.50:1 | 009, da6e5e8 |
| Tile static IR at workload current | 0.6% (tile share) | VDD 0.718%, VSS 0.486% at 26.6 mW | 008 sign-off, f969f5c |
| Static IR at 1.25 x virus current | 3% per rail over both levels | tile alone 0.897% VDD, 0.608% VSS; top not run | 008 drop map |
| Scan chains | at most 1,000 flops | tile 8 x 952/953 shifted on the finished netlist; top 16 x 747 + 78 placed | 008; 004 |
| SLVT share | at most 32% of cells | tile 0.6%, top 2.0% after the tree | 008, 009 |
| Tile sign-off | SIGNOFF PASS | OPEN: 22 checks pass; open IR, slack, clocks (slew at TT), electrical | 008, f969f5c |
| Top detailed route | no router marker | 668 after 16 iterations, not converging | 009, da6e5e8 |
| Top sign-off | SIGNOFF PASS | not run: no finished top | 009 |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the RTL of both levels (frozen, see below),
a testbench of twelve runs that passes at both levels, coverage of both
levels and mutants in CI, the tile from placement through clock tree,
routing, ECO, fill and GDS with its hand-off views, and a full sign-off run
of the tile in which routing, DRC, LVS, grid, power, equivalence, gate-level
simulation, crossings and the timing constraints pass. The four-state reset
simulation and the scan shift through every chain of the finished tile
pass.

Open: the tile's VDD drop at its gated input-buffer clock tree (0.718%
against 0.6%), its last 0.2 ps of setup (the ECO of run 010 closes it on the
same route but is not yet the tile of record), 7 clock pins 0.88 ps over the
60 ps slew limit at TT and 3 data pins over the slew limit. At the top, the
`result_ready` paths to the output registers (-71.8 ps after the tree) and
a detailed route that stalls at about 670 markers (run 009; a trial stopped
after six iterations left 1,327 markers, setup -201.8 ps and hold -69.2 ps
on extracted wires whose clock latency still needs checking); so the top has
no finished database, no sign-off run and no drop map yet, and flat timing
over both levels has not been run. The list of misses with their figures is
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
| `make reset-sim`, `make scan-sim` | four-state reset simulation in Icarus; scan shift through all 81 chains |
| `make flat-timing`, `make ir-maps`, `make check-final` | flat timing over both levels, drop maps at 1.25 times the virus current, SLVT share, utilization, channels and aspect |
| `make ci` | what CI runs: coverage of both levels and the top's mutants, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
