015 top level: where the spine's drop comes from
=================================================

Level ``orinoco_spmv``, the routed database of run 014 (flow 130cf3b).
OpenROAD's grid analysis (``analyze_power_grid``) was run on it at SS in
sessions of their own, first with the grid as built and with one group of
layers or vias at a thousandth of its resistance at a time, then with the
spine's grid taken off (``pdngen -ripup``) and built again at other strap
pitches. These are estimates. The cells draw the power that the timer gives
at a toggle rate of 0.2 on the extracted wires (51 mW of standard cells in
the spine), each bank 6 mW and each tile its own 27.43 mW at its M7 pins.
The bumps are the 20 um pads of the sign-off's feed points, and M8 and M9
take the sign-off's 0.01 kohm per um. Only VDD was solved in every case,
and VSS for the chosen grid.

On the grid as built this model gives 17.7 mV (2.81%), where run 014's
sign-off gave 21.2 mV (3.36%) at the workload's activity, so its figures
are about 1.2 times those below. The worst node is a leaf clock buffer at
(318.1, 153.1) um, in the gap between bank 0 and bank 1. The nearest spine
M5 strap to its east lies inside bank 1's halo and is not built, so the
cells there hang on a rail fed from one side::

    clkbuf_leaf_22_clock_tap_flops_1_north_east_net,VDD,M1,318.1140,153.0900,0.612308

.. list-table::
   :header-rows: 1

   * - Resistance taken off
     - Worst drop (mV)
     - Worst drop (%)
     - Worst bank (mV)
   * - none (grid of run 014)
     - 17.7
     - 2.81
     - 12.4
   * - M8 and M9
     - 16.1
     - 2.56
     - 9.3
   * - M5 to M7
     - 12.0
     - 1.90
     - 2.3
   * - M1 and M2
     - 12.1
     - 1.91
     - 12.1
   * - every via
     - 7.8
     - 1.24
     - not read
   * - V1 to V4 (the rail stacks)
     - 12.0
     - 1.91
     - not read
   * - V5 and V6
     - 16.6
     - 2.63
     - not read
   * - V7 and V8
     - 17.3
     - 2.74
     - not read

The mesh is a small part of the drop. The single-cut stacks from the rails
to the M5 straps carry about a third of it, and each bank's 9.5 mA reaches
the mesh through the few M6 and M7 straps that cross it at 10.8 um, which
gives the banks most of theirs. Both point at the spine's own straps.

.. list-table::
   :header-rows: 1

   * - Spine straps M5 / M6 / M7 (um)
     - Worst drop (mV)
     - Worst drop (%)
     - Worst bank (mV)
     - Worst other cell (mV)
   * - 10.8 / 10.8 / 10.8 (rebuilt, M5 offset 0.3 um)
     - 18.8
     - 2.98
     - 12.4
     - 18.8
   * - 5.4 / 5.4 / 5.4
     - 7.7
     - 1.23
     - 7.7
     - 7.0
   * - 2.7 / 5.4 / 5.4
     - 7.7
     - 1.22
     - 7.7
     - 5.5
   * - 5.4 / 5.4 / 2.7
     - 6.9
     - 1.10
     - 6.3
     - 6.9

Halving every pitch takes away most of the drop. Going on to 2.7 um on M5
helps only the cells, which no longer set the worst figure, and doubles the
stacks that cut M4 tracks. M7 at 2.7 um helps the banks, and M7 carries 0.8%
of the global route's demand, so the spine takes 5.4, 5.4 and 2.7 um
(``flow/orinoco_spmv/pdn.tcl``). On this model the chosen grid gives 6.9 mV
(1.10%) on VDD and 7.5 mV (1.19%) on VSS. Scaled by the VDD ratio of 1.2 to the
sign-off's figures, that is about 1.3% and 1.4% at workload current, inside
the top's 1.8%. The
denser straps take M6 tracks from the spine's horizontal signals (M6 was at
24.7% of its global-route capacity in run 014), which the rebuild in run 016
shows.
