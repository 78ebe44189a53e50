# orinoco-spmv

Orinoco-spmv is the merge-path sparse matrix-vector engine of a sparse-solver
accelerator. It computes y = A x for one block of a CSR matrix at a time,
with eight hardened copies of the tile `orinoco_tile` and a top level
`orinoco_spmv` that holds a 2,048-entry row-pointer window in four
`fakeram_256x64` banks, the work distributor, the pointer arbiter, the fix-up
unit for rows split between tiles, a register port and a March C- memory
test. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).
Each tile retires three FP32 nonzeros a cycle, so the block peaks at 24.

![placed tile](runs/pictures/tile_place.png)

The design is not signed off. It is at the trial-netlist stage: both levels
are synthesized at full size and placed, and nothing is routed yet.

## Targets and results

Every figure names the run (under `runs/`) and the commit that produced it.
Figures at placement have ideal clocks and no extracted parasitics, so they
are estimates of the routed result.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, power-virus stream phase | at least 21.6 nonzeros a cycle | 23.35 | bench `workload`, 8e1efc3 |
| Tile setup slack at SS, placed | not below -50 ps at this stage | -4.0 ps | 002-tile-place, d203f86 |
| Tile utilization | 58% | 58.0% placed | 002-tile-place, d203f86 |
| Tile cells (synthesized, LANES = 3) | 48,000 planned x 1.5 | 58,021 | 001-tile-synth, d203f86 |
| Top setup slack at SS, placed | not below -50 ps at this stage | open | |
| Clock insertion, skew | 600 ps, 100 ps | open: no clock tree yet | |
| Static IR drop at 1.25 x virus current | 3% (tile 0.6%, top 1.8% at workload current) | open | |
| SLVT share | at most 32% of cells | 0% (tile, placed) | 002-tile-place, d203f86 |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the full RTL of both levels, and a testbench
whose nine runs pass through the sign-off command.

Open: the top's placement with the real tile, clock trees, routing, the
hand-off views, the IR maps and every sign-off check after `bench`. The
list of misses with their figures is `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | model unit tests, then the testbench of both levels through `signoff run --only lock,design,bench` |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of a level; a stage is redone only when its inputs change |
| `make ci` | what CI runs: mutants and coverage, the tile through global placement with the floorplan check and `signoff run --early`, and the top's early check on its netlist |

The test command is `make test`. Build results go to `build/`.
