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
