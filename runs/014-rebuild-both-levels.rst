014 both levels rebuilt: tile again, top to GDS and sign-off
============================================================

Both levels built with make from an empty build folder, on the flow of
commit aa03b1c (the tile's scripts as in run 012, the top's grid loop merged
and no other change of behaviour) and the RTL of a9b450d. The top is built
on this tile's views, which run 013 could not be.

Tile
----

The tile repeats run 012 up to the route, where it differs by a few wires.
Its sign-off (``signoff run --record``) gives SIGNOFF PASS again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 014
   * - Placement: setup (ps), utilization
     - +10.6, 57.9%
     - +10.6, 57.9%
   * - Tree: setup (ps)
     - +15.5
     - +15.5
   * - Route: setup extracted (ps), router markers
     - -19.5, 0
     - -19.6, 0
   * - ECO: hold buffers, resized cells
     - 476, 12
     - 475, 12
   * - Sign-off setup at SS, hold at FF (ps)
     - +2.4, +0.5
     - +1.3, +0.3
   * - Sign-off IR drop, power
     - 0.406%, 27.4 mW
     - 0.406%, 27.4 mW
   * - Clock slew, skew (ps)
     - 40.7, 33.8
     - 40.7, 33.8

The route took 2,198 s and 9.3 GB at four threads, the ECO 1,356 s. The scan
shift of all eight chains passes on the finished netlist (952 and 953
flops).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Note
   * - Placement
     - +4.8
     - 0
     - not run
     - 51,320 cells
   * - Tree, after repair
     - -4.5
     - -188.5
     - +1.8
     - mean insertion 484.9 ps (run 011: -41.7 ps on the tile views of run 008)
   * - Global route
     - -37.7
     - -3,214.5
     - not run
     - no overflow; worst ``gather_valid`` into the gather stage's counters
   * - Route, extracted
     - -18.5
     - -35.3
     - -31.2
     - 0 markers after 8 iterations, 2,072 s, 14.5 GB
   * - ECO, extracted
     - -93.3
     - -113.9
     - -0.6
     - 2,411 hold buffers; 485 router markers; 64,654 cells

The ECO repaired 322 slew misses (192 resized cells, 31 buffers) and the
hold misses, and left setup at -8.9 ps by its own count. Its incremental
route stopped in the second iteration::

    [INFO DRT-0199]   Number of violations = 485.
    [ERROR DRT-1231] Pin core_rdata\[5\]$_SDFFCE_PN0P_/SE does not have access point

The stage then routed every net again on the same guides, which came down
to the same 485 markers after four iterations and stayed there through
iteration 64 (23 minutes). The router's own check of the saved database
(``check_drc``) lists 210 of them, spread over the spine: 120 end-of-line
keep-outs, 38 corner spacings, 25 metal spacings, 17 end-of-line spacings
and 10 minimum widths, most on M3.

The setup of -93.3 ps after the ECO is a buffer that the slew repair added
(``wire32101``, BUFx2 in SLVT) and that drives 44.9 fF of the route from
``scan_in[64]`` to the first flop of a top chain, with a slew of 631 ps.
The setup repair ran before the route and judged that net on its estimate.
The path is timed in the functional mode, since the scan flop's setup check
on SI is not cut by ``scan_en``. Flat timing finds the same path (-93.7 ps)
and the scan inputs into the tiles (-80.7 ps, ``scan_in[13]``).

The first GDS of the top held an empty ``orinoco_tile`` cell, and the
mirrored row 82 um below the die. KLayout read the tile's LEF by a relative
path from the DEF's folder and did not find it::

    Warning: Macro not found in LEF file: orinoco_tile - creating dummy macro (line=2161418, cell=, file=6_final.def)

The finish stage now passes absolute paths. Only the top's finish was run
again for it (``make -o build/orinoco_tile/6_final.gds``), because every
path of the tile was already absolute. The new GDS holds the tile's layout
in all eight places, the mirrored row at y = 82.08 um.

Flat timing over both levels
----------------------------

``make flat-timing`` on the finished databases, both netlists and each
level's SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Clock insertion min / mean / max (ps)
     - 455.9 / 487.8 / 550.4
     - 327.3 / 355.8 / 399.5
   * - Skew over all 72,926 flops (ps)
     - 94.5
     - 72.2
   * - Spine flops min / max (ps)
     - 489.6 / 550.4
     - 333.8 / 399.5
   * - Setup inside the tiles (ps)
     - +5.6
     -
   * - Hold inside the tiles (ps)
     -
     - +7.9
   * - Worst setup (ps)
     - -93.7 (``scan_in[64]``)
     -
   * - Worst hold (ps)
     - -13.4 (``gather_data``)
     - -21.2 (``gather_data[1380]`` into ``west_data``)

Insertion (at most 600 ps) and skew (at most 100 ps) are met. The script
fails on the scan inputs' setup and the gather inputs' hold. The port
delays follow the mean clock arrival, which flat timing takes over every
flop of both levels (487.8 ps) and the top's own timing over the spine
flops only (about 508 ps), so the port figures of the two differ by about
20 ps. The sign-off's figures are those of the top alone.

Second ECO round
----------------

The same ECO script runs a second time on the first round's database and
extraction (stage ``5_eco_2``, the top's finish takes it). The first round's
report read the constraints before the parasitics, so its port delays took
an unextracted clock arrival and its before-report showed -225 ps. The
script now reads them after the parasitics, and the second round's
before-report agrees with the first round's result (-93.8 ps).

The slew repair resized the buffer on the ``scan_in[64]`` net with 22 other
drivers and added 7 buffers, the setup repair swapped 16 cells to SLVT and
upsized 3, and the hold repair added 128 buffers. Its route, started fresh
from the first round's wires, cleared every marker::

    [INFO DRT-0199]   Number of violations = 1454.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the first round
     - After the second round
   * - Setup at SS, extracted (ps), TNS
     - -93.3, -113.9
     - +5.0, 0
   * - Hold at FF (ps)
     - -0.6
     - +3.2
   * - Router markers
     - 485
     - 0
   * - Cells, spine cell area (um^2)
     - 64,654, 9,946
     - 64,789, 9,957
   * - Clock at the tile pins, spine flops max (ps)
     - 281.7, 550.4
     - 281.6, 550.3

The round took 1,678 s and 18.7 GB. To keep the databases already built,
make was told to take the tile's GDS and the top's first ECO database as
they were (``make -o``); the script changes that would have rebuilt them
(absolute LEF paths for KLayout, the ECO's source stage and the order of
its report) do not change what those stages produce. A build from a clean
checkout runs them again.

A sign-off run on the first round's GDS was stopped when the second round
was ready. By then it had given setup -98.0 ps at SS (``scan_in[64]``),
hold -2.1 ps at FF (``gather_data[1380]``), output hold -8.1 ps on
``scan_out[20]``, 42,397 cells against the limit of 39,000, unlisted clock
crossings, and a gate-level simulation of the top that stops at 3 ns on
the tile's credit assertion when the start-up state is random or all ones.

Sign-off of the top
-------------------

``signoff run signoff/orinoco_spmv.toml --record`` on the GDS of the
second round took about 70 minutes at eight jobs. The register-port and
reset crossings are listed in the configuration, and ``crossings`` passes.
Routing, DRC (on 368 of the die's 1,836 windows, the command's sample), LVS
(the tiles traced to their pins), the grid, power, equivalence, the bench,
coverage and mutants pass. Every setup item passes in both modes at every
corner. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ir
     - VDD 3.36% at (315.3, 186.0) um, VSS 2.78% at (374.0, 83.7) um, 297 mW
     - 1.8% (the top's share)
   * - size
     - 42,397 cells
     - 39,000
   * - electrical
     - 59 pins over, worst 0.371 ns
     - 0.32 ns slew at SS
   * - slack
     - output hold -7.9 ps at SS on ``scan_out[20]``
     - 0
   * - gatesim
     - every run stops at 3 ns on the tile's result credit assertion with a random or all-ones start
     - no failure

Both worst drops sit on the spine's edges beside the tile rows. Run 015
reads the cause from the grid (the rail via stacks and the M5 to M7 straps
at 10.8 um), not from the rails' ends.

The recorded run finished on a second attempt, after the first was ended by
a stop. It took 6,820 s at eight jobs and ended::

    FAIL  clocks       14 of 16 items passed, 6350 s
            fail slew/func/TT: 80.58 ps (at most 60), fixup_result_valid[7]$_SDFF_PP0_/CLK; 18 of 12042 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail orinoco_tile: build/signoff/orinoco_tile/report.json says PASS, but changed since: rtl/tile/tile_accumulator.sv, ...
    SIGNOFF FAIL orinoco_spmv (not signed off): 22 passed; failed: clocks, levels; open: gatesim, size, ir, slack, electrical

The clock slew miss is at TT only, on 18 leaf pins of the fix-up's
registers. The level check failed because the tile's RTL changed during the
run (the assertion guard of commit 32c9403), after the tile's recorded run.
The tile's Liberty views were written again during the run's last checks
(commit b4d8d94), which the routing, macro and level checks may have read.
``runs/signoff.csv`` holds the top's figures of this run (setup +1.4 ps,
hold -7.9 ps, 296.9 mW). The
gate-level failure comes from a simulation-only assertion in the tile that
is armed by a reset input still at its random start value, because at the
top that input comes from the reset pipeline's flops.

The own scripts on the finished databases: ``make check-final`` passes
(SLVT 0.73% over 539,453 cells, tile utilization 61.4%, channels 10.530 um,
aspect 2.500), and the scan shift of all 81 chains passes on the finished
netlists of both levels (72,998 flops). Flat timing after the second round
(figures above are from the first): insertion 455.3 / 487.5 / 550.3 ps and
skew 95.0 ps at SS, 72.6 ps at FF; setup -47.2 ps on ``scan_in[57]`` into
tile 7's first chain flop; hold -17.5 ps at FF on ``gather_data[122]``.
``make ir-maps`` on the sign-off's drop (written to
``runs/top_hot_spots.tsv`` by that target) at 1.25 times the workload
current: the top reaches 4.205% VDD and 3.476% VSS, and with the tile's
0.508% and 0.419% the two levels give 4.713% and 3.895%, against 3%. The
hot spots lie in the spine beside the SRAM banks, the worst at the spine's
north edge under the east corner of tile 1, where the spine's rails end
against the tile.

.. image:: pictures/top_ir_vdd.png
