001 tile synthesis and the adder mapping
========================================

Level ``orinoco_tile``, LANES = 3, commit d203f86. The first syntheses of the
tile were timed at the floorplan stage (ideal clocks, no wires, SS with OCV
and 30 ps uncertainty) with several ABC setups.

.. list-table::
   :header-rows: 1

   * - ABC setup
     - Area (um^2)
     - WNS (ps)
     - TNS (ns)
   * - Default script, kit adder map, target 1000 ps
     - 5,842
     - -736
     - -204
   * - Default script, no adder map, target 1000 ps
     - 6,059
     - -439
     - -128
   * - Default script, target 400 or 600 ps
     - 6,117
     - -290
     - -52
   * - Delay mapper, target 1000 ps
     - 6,810
     - -138
     - -3.6
   * - Delay mapper, target 800 ps
     - 6,810
     - -58
     - -0.9
   * - Delay mapper, target 600 ps
     - 6,847
     - +85
     - 0

The default script rebuilt every 30-bit adder as a ripple chain of MAJx2
cells, about 1.1 ns each, so the worst paths of the first placement were
synthesis artefacts and not RTL paths::

    Startpoint: base[0]$_DFFE_PP_
    Endpoint: pointer_offset[29]$_DFFE_PP_
    ... 29 stages of MAJx2_ASAP7_75t_L at about 36 ps each
    -240.0   slack (VIOLATED)

The flow uses the delay mapper with a 600 ps target, for about 12% more area
than the default script. The kit's adder map stays off, because it uses
HAxp5, which the platform bars.

Cell counts for LANES 2, 3 and 4 come from an earlier synthesis with the
kit's smallest cells allowed (so they are lower than the flow's count):

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Area (um^2)
     - Flops
   * - 2
     - 35,549
     - 4,089
     - 6,220
   * - 3
     - 44,140
     - 5,050
     - 7,593
   * - 4
     - 51,222
     - 5,835
     - 8,529

The flow's synthesis at LANES = 3 gives 58,021 cells (7,593 flops, 9 clock
gates, 3,593 buffers from ABC) and 6,847.1 um^2. LANES = 2 is nearest the
plan's 24,000 cells, but it cannot reach the throughput goal of 21.6 nonzeros
a cycle (its peak is 16), so LANES stays 3. The plan's estimate was low by
about 1.8 times: half of the flops are storage (input buffer 1,536, result
buffer 1,024, accumulator slots 512, pointer FIFO 512), each QN-only flop
brings an inverter, and the three multipliers and six adders take about
20,000 cells.
