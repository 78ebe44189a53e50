028 Both levels built again with the top's RTL and constraint mends (in progress)
================================================================================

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

