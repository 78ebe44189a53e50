004 top placement with the real tile
====================================

Level ``orinoco_spmv`` at commit 409dac1, with the tile abstract and Liberty
written from the placed tile (run 002), one corner a session. The tile's
Liberty has ideal clocks, so every figure that crosses a tile pin is an
estimate until the tile is routed.

Floorplan, computed by ``flow/orinoco_spmv/floorplan.tcl`` from the tile
LEF: die 671.868 x 268.920 um (aspect 2.50), channels 10.116 um, spine
104.760 um. The SRAMs stand in one row on the spine centre line in MY, R0,
MY, R0, and the south tiles are mirrored (MX). Pins: 1,748 west, 528 east,
238 north. The floorplan check passes (macro orientation, six channels of
10.116 um, pin sides and layers, 81 chains: 16 of 746 or 747 flops on
``clk``, 78 flops on ``reg_clk``, 64 tile chains joined).

Synthesis with the delay mapper at 600 ps: 47,521 cells, 6,459 um^2,
12,009 flops (tiles and SRAMs as black boxes).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
   * - Floorplan
     - +225.0
     - 0
   * - Global placement
     - -23.4
     -
   * - Detailed placement before repair
     - -79.2
     -
   * - After repair_timing
     - +7.0
     - 0

The worst paths start at input ports, whose budget is 425 ps before the
clock tree (375 ps plus the 600 ps neighbour insertion less the planned
550 ps arrival)::

    Startpoint: result_ready[0] (input port clocked by clk)
    Endpoint: u_reg_file.active$_SDFFE_PP0P_
        425.0  425.0 ^ input external delay

.. list-table::
   :header-rows: 1

   * - Path
     - Levels
     - Slack after repair (ps)
   * - ``result_ready[t]`` to the row count and done logic
     - 11
     - +7.0
   * - ``claim_ready`` to ``u_gather_stage.nonzeros_left``
     - 10
     - +15
   * - ``ptr_valid`` to ``u_ptr_loader.beats_left``
     - 9
     - +40
   * - ``u_fixup.u_add`` stage 3 to ``adder_sum``
     - 24
     - +74

The ``result_ready`` path feeds the row count and done logic in the same
cycle as the transfer. Registering the transfer at the east edge would give
it a cycle; that is left for the clock-tree pass, where the port budgets
change with the measured arrival.

``signoff run --early`` on this database passes lock, placement (taps),
exceptions, constrained and sdc. Not checked: hold, the FF corner, shift
mode and anything after the clock tree.

Rerun at commit 9ef83aa, after the result stage was changed so that
``result_ready`` only selects between prepared values, with the tile views
of the rerun of run 002. The tile abstract is 160.542 x 82.08 um, so the
die is 673.758 x 269.460 um (2.500:1) with channels of 10.530 um, and the
floorplan check passes. Synthesis gives 47,195 cells and 12,042 flops.
Global placement -0.5 ps, detailed placement before repair +10.3 ps, after
repair +11.4 ps, TNS 0, 53,469 cells::

    stage 3_place
    setup_wns_ps 11.4
    setup_tns_ps 0.0
