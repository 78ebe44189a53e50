006 grid-only IR of the placed top (review finding DR-7)
========================================================

Level ``orinoco_spmv`` at commit 409dac1, on the placement of run 004,
``make top-ir-budget`` (``scripts/ir_grid_only.tcl``). The load is an
estimate: 250 mW in all, 6 mW for each SRAM, the rest spread by cell area
with each tile counted at 58% of its outline and drawn at its M7 supply
pins. The sources are the 35 bumps of each rail, each a 20 um M9 pad on the
50 um checkerboard, with feed points on the M9 straps under the pad. The
limit is the top's share, 1.8% of 0.63 V (11.34 mV), at the workload current.

The first runs were not credible (VDD 469 mV, 74.4%; node voltages below
zero on the stand-in tile). With the standard-cell Liberty loaded, the
solver took every cell's current from the timer's power at default activity
and ignored the estimate: with every load set to 1 pW the drop was still
462 mV, and without the cell Liberty it was 0.43 mV. The script now reads
only the tile view, so every current is the estimate's. The M8 and M9
resistance (0.4 ohm a square), the feed points and the connectivity of
both nets were checked and were not the cause.

The worst nodes were then at the SRAMs, whose current reaches the spine's M6
through the M5 straps over each bank. Those straps went from 0.12 um to
0.504 um at the same 2.7 um pitch.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst at
   * - Liberty power, before
     - 469 mV, 74.4%
     - 499 mV, 79.2%
     - strip east of bank 0
   * - Estimate only
     - 10.12 mV, 1.61%
     - 9.99 mV, 1.59%
     - banks 2 and 1
   * - Estimate, wider bank straps
     - 8.31 mV, 1.32%
     - 8.71 mV, 1.38%
     - banks 2 and 1

::

    Net              : VDD
    Total power      : 2.46e-01 W
    Worstcase IR drop: 8.31e-03 V
    Percentage drop  : 1.32 %
    Net              : VSS
    Percentage drop  : 1.38 %

The split of 0.6% in the tile and 1.8% at the top holds on this estimate.
The M8 and M9 mesh covers 33% of each layer for each rail, not the plan's
40%: the kit's rules want 1 um between long M8 and M9 edges with straps of
at most 2 um. The drop stays inside the share at 33%.

Unchecked: the solver reports 246 mW of the 250 mW assigned, and the
missing 4 mW was not traced. Each tile is lumped at its M7 pins, so the
tile's own grid is not in the figure.

Rerun at commit 9ef83aa on the rerun of run 004, same estimate::

    VDD bumps 35 nodes 54753 worst_drop_mv 9.13 worst_drop_pct 1.449 limit_pct 1.8 pass
    VSS bumps 35 nodes 54753 worst_drop_mv 8.39 worst_drop_pct 1.331 limit_pct 1.8 pass

The worst VDD node is now a spine cell between the banks (9.13 mV), and
the worst VSS node is at bank 1 (8.39 mV); the tiles see 2.40 mV (VDD) and
4.19 mV (VSS) at their M7 pins.
