021 Sign-off of both levels: SIGNOFF PASS
=========================================

``make -j2 signoff`` was run at commit ba17245 on the build folder of runs
019 and 020, with ``signoff/pending`` empty. Every stamp matched the
committed files, so make redid no stage of either level. It rebuilt the
hand-off folders, ran ``signoff run --record`` of both levels (the tile's at
4 jobs, the top's at 8) and then the project's own scripts. It started at
15:14 and ended at 17:32 (2 h 18 min), with exit status 0.

.. code-block:: text

   SIGNOFF PASS orinoco_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 2472 s
   PASS  clocks       16 of 16 items passed, 5080 s
   PASS  electrical   13 of 13 items passed, 2469 s
   PASS  ir           2 of 2 items passed, 6236 s
   PASS  routing      6 of 6 items passed, 6702 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS orinoco_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures that ``--record`` wrote to ``signoff.csv`` equal those of run
020 to the last digit, and the own scripts gave the same lines as on run
020:

.. code-block:: text

   scan_sim: PASS            (81 chains, 72998 of 72998 flops)
   reset_sim: PASS
   PASS setup_wns_ss_ps 1.8 (limit >= 0)
   PASS hold_wns_ff_ps 3.8 (limit >= 0)
   PASS insertion_max_ss_ps 577.3 (limit <= 600)
   PASS skew_ss_ps 77.3 (limit <= 100)
   flat_timing: PASS
   VDD_combined_pct 2.257 PASS (at most 3.0)
   VSS_combined_pct 1.717 PASS (at most 3.0)
   PASS design_slvt_pct 0.82 (4356 of 531914 cells in 8 tiles and the top, at most 32.0)
   PASS tile_utilization_pct 61.3 (target 58, band 53 to 63)
   PASS channel_width_um 10.530 to 10.530 over 6 channels (at most 12.0)
   check_final: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack at SS, func
     - +1.7 ps
     - +6.7 ps
   * - hold slack at FF, func and shift
     - +8.0 ps
     - +0.9 ps
   * - static drop at workload current
     - 0.351% VDD
     - 1.467% VDD (9.24 mV), 1.022% VSS (6.44 mV)
   * - power
     - 27.4 mW
     - 300.3 mW, 254.8 mW of it in the macros
   * - mean clock arrival at SS, FF
     - 214.7 ps at SS
     - 534.7 ps, 384.9 ps (top registers)
   * - clock skew, slew (the level's own)
     - 29.3 ps, 39.9 ps
     - 64.6 ps, 45.9 ps
   * - router markers, DRC
     - 0, 0
     - 0, 0

The top's timing and drop rest on the tile's Liberty view and the SRAM's
typical-only model at 6 mW, so they are estimates. Flat timing is the
check without the tile's abstraction. The gate-level runs passed 24 of 24
items at each level; among them the ``bist`` run ends with ``BENCH PASS``
from all four fills on the top's final netlist.

What this run does not show
---------------------------

The databases were not built in this run. They come from ``make -j2
signoff`` started with an empty build folder at a6ea4f3 and continued from
its saved stages at 62a3262 (run 019) and at 9c385e7 (run 020). The flow
files that this run's stamps hash are those of ba17245. A rebuild from a
clean checkout does not repeat these databases exactly (run 022).
