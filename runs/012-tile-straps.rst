012 tile: M5 straps, clock clusters and slew repair
===================================================

Level ``orinoco_tile``, flow of commit e9aebe7, built with make in a build
folder of its own from synthesis. Three changes against run 008, each from
its sign-off:

* M5 straps at 2.7 um over the whole core, in place of 5.4 um outside the
  middle third. Run 008's drop map along the row of its worst instance
  (y = 10.0 um) had its minima at the M5 straps (17.7 and 23.1 um) and its
  peak of 4.4 mV midway between two of them, under the clock buffer
  ``clkbuf_2_0__f_u_input_buffer.storage_clk``; one row up or down the drop
  was back at about 1.1 mV. The drop is therefore on the M1 and M2 rail
  between two M5 via points, which halving the M5 pitch shortens.
* Clock clusters of 32 sinks in place of 40, for the 7 clock pins at
  60.88 ps of slew at TT.
* ``repair_design`` in the ECO stage ahead of the setup repair, for the
  three pins over the slew limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 008
     - Run 012
   * - Placement, WNS (ps), utilization
     - +10.6, 57.9%
     - +10.6, 57.9%
   * - Tree, WNS / hold (ps), mean insertion
     - +13.8 / +1.2, 226.6 ps
     - +15.5 / +2.6, 223.6 ps
   * - Route, extracted WNS / hold (ps), markers
     - -24.1 / -11.6, 0
     - -19.5 / -2.2, 0
   * - ECO, extracted WNS / hold (ps), markers
     - -0.2 / +0.5, 0 (sign-off)
     - +2.4 / -0.2, 0
   * - ECO, insertion min / mean / max (ps)
     - 189.6 / 215.6 / 259.4
     - 188.5 / 213.2 / 232.2
   * - Cells, area (um^2)
     - 60,059, 7,781
     - 59,334, 7,767

The ECO's ``repair_design`` found two slew violations and inserted 3
buffers on 2 nets; the setup repair resized 12 cells (3 upsizes, 9
threshold swaps) and the hold repair inserted 476 buffers. The router
finished the ECO with no marker.

Sign-off
--------

``signoff run signoff/orinoco_tile.toml --record`` on this tile gives::

    SIGNOFF PASS orinoco_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 012
   * - Setup at SS, hold at FF (ps)
     - -0.2, +0.5
     - +2.4, +0.5
   * - Clock slew (ps), limit 60 at TT
     - 60.88 on 7 pins
     - 40.7
   * - Data slew misses (limit 0.32 ns at SS)
     - 3 pins, 0.40 ns
     - none
   * - Power over the stream phase (mW)
     - 26.6
     - 27.4 (clock 7.3)
   * - Static drop at workload current, VDD (limit 0.6%)
     - 0.718%
     - 0.406%

The power rose by 0.8 mW with the smaller clock clusters. The scan shift
of all eight chains passes on the finished netlist of this tile (952 and
953 flops, 7,620 of 7,620 flops on the chains).

Hot spot
--------

At 1.25 times the workload current (``scripts/ir_map``):

.. list-table::
   :header-rows: 1

   * - Location
     - Run 008
     - Run 012
     - Change
   * - (25.3, 10.0) um, the input buffer's gated clock tree
     - 0.897% VDD (5.65 mV)
     - 0.133% VDD (0.67 mV)
     - M5 straps at 2.7 um (the clock tree there was rebuilt with clusters of 32)
   * - Worst VDD anywhere
     - 0.897% at (25.3, 10.0)
     - 0.507% at (33.3, 2.8), ``clkbuf_leaf_64_clk_regs``
     -
   * - Worst VSS anywhere
     - 0.608% at (25.3, 10.0)
     - 0.419% at (64.6, 5.2)
     -

Timing before and after the change is in the table above (setup -0.2 to
+2.4 ps, hold +0.5 to +0.5 ps). The worst spots are still clock buffers,
now along the south edge, next to the pins; ``runs/tile_hot_spots.tsv``
lists the first five of each rail.

Not run on this tile: the four-state reset simulation on its netlist (the
script simulates the RTL), and the final-figures script, which needs a
finished top as well.
