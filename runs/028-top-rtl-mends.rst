028 Both levels built again with the top's RTL and constraint mends
===================================================================

The top's RTL was mended after release 1.0 (LANES from one package
constant, ``claim_valid`` cleared with the other port valids once a core
reset is synchronized, the memory test's finish pulse a cycle earlier) and
its constraints take the neighbours' clock at FF as 432 ps with both port
minimums following it. The run builds both levels from an empty build
folder on a new machine (15 cores, 47 GB), started by ``make tile-signoff``
at 520c893 at 22:44 and going on at later commits from its saved stages.
The tile's RTL changed only in the default of its LANES parameter, and its
synthesized netlist is byte-identical to the one the run began with.

The tile
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to tree
     - 9.7 min
     - 24,664 cells mirrored in the tree stage, as in runs 022 and 027
   * - route
     - 35.8 min, 12.0 GB
     - -5.5/-24.8 ps setup, -7.6 ps hold at FF, 0 markers (runs 022 and
       027)
   * - ECO stage
     - 67.0 min, 10.0 GB
     - round 1 full route after DRT-1231, -1.8 ps; round 2 incremental, 193
       nets, +5.1 ps setup, +8.0 ps hold, 0 markers (runs 025 and 027)
   * - finish
     - 0.7 min
     -
   * - views, each corner
     - 4.2 to 4.4 min
     - with the bootstrap transitions file

Every figure of the tile, the mirrored count of its tree stage and its
rounds table match runs 022, 025 and 027.


The tile's sign-off (``signoff run --record``) at 215091c gave SIGNOFF
PASS with 27 checks and left ``runs/signoff.csv`` unchanged.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, placement
     - 11.0 min
     -
   * - tree
     - 6.7 min
     - 2,381 slew buffers on 694 nets, 2,600 hold buffers (run 027: 2,352
       and 2,325); setup -6.1 ps, hold +1.4 ps at FF after its repair
   * - global route
     -
     - -46.6 ps setup
   * - route
     - 40.4 min, 15.3 GB
     - -26.9/-862.7 ps setup, -25.6/-6,756.7 ps hold at FF (tile 5's
       fix-up outputs into the fix-up unit's head slot), 0 markers, mean
       insertion 540.4 ps at SS

On the route stage the block's mean clock arrival is 540.9 ps at SS and
390.6 ps at FF (0.72), so the constraints give an input maximum of
434.1 ps and an output minimum of -59.1 ps at SS, and an input minimum of
0 and an output minimum of -41.4 ps at FF. The tree stage placed 275 hold
buffers more than run 027, whose output minimum at FF was 0; where they sit
was not read. On the route stage, read at FF alone with the route's
extraction, the core-clock outputs' worst hold slack is +23.1 ps with the
present constraints and +64.6 ps with those of release 1.0, and the inputs'
is -10.3 ps with either, because the block's mean arrival at FF lies below
the neighbours' 432 ps and the input minimum stays 0. The corrected
constraints therefore fail no port's hold on this database before its ECO
stage beyond what release 1.0's did. Release 1.0's own database (run 022)
is not on this machine and was not read with them.

A picture of the routed top is ``runs/pictures/top_route_028.png`` (upper
supply layers hidden).

The top's ECO stage
-------------------

The first round placed 1,585 hold buffers, 131 slew buffers and 60
repeaters and routed 2,764 nets again. Its incremental route stopped on
DRT-1231 at the SE pin of ``tile_gather_data[751]$_DFF_P_``, a top
register, as the tile's first round does at its own SE pin, and the round
routed every signal net again.

.. code-block:: text

   [ERROR DRT-1231] Pin tile_gather_data\[751\]$_DFF_P_/SE does not have access point
   eco: the incremental route stopped (DRT-1231), every signal net is routed again

The stage ended after its third round, which met its aims on its own
extraction (111 min, 24.5 GB peak, the second run of round 1 beside it):

.. code-block:: text

   round  slew_buffers  resized_cells  hold_buffers  repeaters  routed_nets        route  markers  setup_wns_slow_ps  hold_wns_fast_ps  slew_repairs_left  minutes
   route             -              -             -          -            -            -        0              -26.9             -25.6                  -        -
       1           131              4          1585         60         2764         full        0              -27.9             -16.1                 90     62.0
       2            67             22           119         23          417  incremental        0               -2.2              -3.0                  4     27.1
       3             2              3            35          2           82  incremental        0               +6.1              +5.0                  0     22.0

The first round's worst setup path runs from ``result_ready[7]`` through two
hold buffers on that input into the result output registers, and its worst
hold path is ``gather_data[1378]`` into its west register. The second round
took them to -2.2 and -3.0 ps.

The round was run a second time from a copy of the same ``5_route.odb``
with the same thread counts, beside the stage's second and third rounds
(so under another machine load). Its database is byte-identical to the
stage's (sha256 ee0b0110094bd95a), and its round report and setup report
are identical; the extraction differs only in its date line.

The own scripts on the finished levels
--------------------------------------

The top was finished (2.2 min) from the third round. Before its sign-off,
the own scripts that read only the finished databases were run on them:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - PASS. Setup +2.6 ps at SS (``gather_data[403]`` into its west
       register), hold +4.6 ps at FF (``gather_data[1410]`` into its west
       register); tile crossings +43.6 ps setup and +21.6 ps hold; inside
       the tiles +6.7 ps and +10.3 ps. Insertion 490.3 to 560.3 ps at SS
       (mean 514.5), 346.1 to 399.8 ps at FF; skew 69.9 ps at SS and
       53.7 ps at FF. Port reference at the mean arrival: 519.6 ps at SS,
       371.1 ps at FF.
   * - scan shift of all 81 chains (``SCAN_STAGE=6_final``)
     - PASS, 72,998 of 72,998 flops
   * - ``make check-final``
     - PASS. SLVT 0.86% (4,574 of 533,508 cells), tile utilization 61.3%,
       channels 10.530 um, aspect 2.500

The top's sign-off
------------------

The top's views were written side by side (21.2 to 21.7 min each, 3.2 GB
at most), and ``make top-signoff`` at 3782e21 gave SIGNOFF PASS with 29
checks in 108 min:

.. code-block:: text

   slack setup/func/SS         0.004211 ns, gather_data[403] to u_gather_stage.west_data[403]$_DFF_P_/D
   slack hold/func/FF          0.004047 ns, gather_data[1410] to u_gather_stage.west_data[1410]$_DFF_P_/D
   slack output_hold/func/FF   0.006022 ns, result_data[204]$_DFFE_PP_/QN to result_data[204]
   ir drop/VDD                 1.3456 % (at most 1.8)
   ir drop/VSS                 1.1217 % (at most 1.8)
   SIGNOFF PASS orinoco_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its gate-level runs passed 24 of 24 in 5.4 min, with the new checks of the
``core_reset`` and ``bist`` runs on the synthesized and final netlists. The
output hold of +6.0 ps at ``result_data[204]`` rests on an output minimum
that moves with the reference register's early arrival, and the same output
misses the neighbours' stated clock by -18.7 ps (run 029). This top is
therefore superseded by run 029's, and the figures that its sign-off wrote
to ``runs/signoff.csv`` were not kept. The drop maps and ``make
view-compare`` were not run on it.
