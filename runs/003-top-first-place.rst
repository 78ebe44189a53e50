003 first placement of the top, on a stand-in tile
==================================================

Level ``orinoco_spmv`` at commit 74108c5, with a stand-in tile abstract of
124.4 x 62.1 um (the plan's first estimate) because the tile views did not
exist yet. All figures rest on that abstract and are estimates. The run was
kept out of the repository and decided three things.

Scan. Global placement stopped on the chain limit::

    scan: chain 64 has 1456 flops, over 1000

The top holds 11,733 flops, of which 5,146 are the result places of the
eight ports, and the plan's eight ``clk`` chains cannot hold them. The top
now has sixteen ``clk`` chains (64 to 79) and the ``reg_clk`` chain is 80,
so the block has 81 scan ports.

Long RTL paths. Worst setup slack at SS after placement and repair was
-300.1 ps (TNS -33.8 ns), with three RTL paths of about 31 logic levels:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``u_distributor.claim_tile[0]`` to ``claim_record``
     - -344
     - increment, 8:1 mux of 30-bit positions and a 29-bit subtract in one cycle
   * - ``u_distributor.tile[1]`` to ``position``
     - -301
     - the t L product used in the cycle that forms it
   * - fix-up operand selection to ``u_fixup.u_add``
     - -199
     - operand multiplexing in front of the adder's first stage

The distributor and fix-up now walk the tiles one-hot and register every
selection before arithmetic (commit 8e1efc3). At the floorplan stage the
top's worst slack went from +153 to +225 ps on the same flow. Part of the
first -300 ps was the synthesis script of the time, whose 1000 ps target
gave ripple adders (run 001).

Global route of this placement overflowed (GRT-0116, total 228, M2 101,
M3 83, M6 44) on gcells of zero capacity beside the stand-in tile, and the
grid-only IR run gave node voltages below zero. Both were set-up faults,
explained in runs 005 and 006.
