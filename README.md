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

The design is not signed off. It is at the trial-netlist stage: both levels
are synthesized at full size and placed at 1.0 GHz, and nothing has a clock
tree or routing yet.

## Targets and results

Every figure names the run (a record under `runs/`) and the commit that
produced it. Placement figures have ideal clocks and no extracted
parasitics, and the top's figures rest on a tile view written from the
placed tile, so all of them are estimates of the routed result.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 | bench `workload`, 8e1efc3 |
| Tile setup slack at SS, placed | not below -50 ps at this stage | +10.6 ps | 002-tile-place (rerun), 9ef83aa |
| Top setup slack at SS, placed | not below -50 ps at this stage | +11.4 ps | 004-top-place (rerun), 9ef83aa |
| Tile utilization | 58% | 57.9% placed | 002-tile-place (rerun), 9ef83aa |
| Channels between tiles | at most 12 um | 10.530 um | 004-top-place (rerun), 9ef83aa |
| Outline | about 2.5:1 | 673.758 x 269.460 um, 2.50:1 | 004-top-place (rerun), 9ef83aa |
| Top global route | no overflow | 0 | 005-top-route-budget (rerun), 9ef83aa |
| Top static IR at workload current | 1.8% (top share) | 1.45% VDD, 1.33% VSS, grid only, 250 mW estimate | 006-top-ir-grid (rerun), 9ef83aa |
| Scan chains | at most 1,000 flops | tile 953, top 747, shifted in simulation | 002 (rerun), 004 |
| SLVT share | at most 32% of cells | 0% (SLVT not used yet) | 002, 004 |
| Tile cells, synthesized | 72,000 (1.5 x 48,000) | 58,021 | 001-tile-synth, d203f86 |
| Clock insertion, skew | 600 ps, 100 ps over both levels | open: no clock tree | |
| Static IR at 1.25 x virus current | 3% over both levels | open: no routed level | |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the full RTL of both levels (LANES = 3), a
testbench of twelve runs that passes at both levels through the sign-off
command, coverage and mutants (28 of 30 and 19 of 20 caught, CI at
9ef83aa), placement of both levels within 50 ps of the period at SS, the
three budget runs of the review (DR-7, DR-10, DR-11), the four-state reset
simulation and the scan shift simulation of every chain of the placed
netlists.

Open: clock trees, routing, the hand-off views, IR maps from the routed
levels, flat timing, insertion and skew over both levels, and every
sign-off check after `bench`. A first clock tree and route of the tile
(run 007) routes with no violation but misses the tile's 220 ps insertion
budget by about 65 ps and hold at FF by 13.7 ps. The list of misses with
their figures is `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, the four-state reset simulation, then the testbench of both levels through `signoff run --only lock,design,bench` |
| `make reset-sim`, `make scan-sim` | four-state reset simulation in Icarus; scan shift through all 81 chains of the placed netlists |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of a level; a stage is redone only when its inputs change |
| `make tile-cts`, `make tile-route`, `make tile-finish` | clock tree, routing and GDS of the tile (first trial, run 007) |
| `make ci` | what CI runs: mutants and coverage, the tile through placement with the floorplan check, `signoff run --early` and the scan shift of its chains, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
