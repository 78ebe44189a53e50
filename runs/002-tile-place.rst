002 tile placement and area growth
==================================

Level ``orinoco_tile``, commit d203f86, 4 threads. Synthesis, floorplan,
global placement with timing, scan stitching, repair and detailed placement.

The core was first sized with the plan's growth of 1.16 and came out at
53.5% placed. The measured growth from the scan netlist to placement (cells
and taps over the synthesized area) is 1.071, so the core is now
6,847.1 x 1.071 / 0.58 um^2: 158.22 x 79.92 um inside a die of
160.38 x 82.08 um (review finding DR-11)::

    synth_area_um2 6847.1
    placed_area_um2 7332.1
    growth 1.071
    utilization_pct 58.0

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
   * - Floorplan (no wires)
     - +85
     - 0
   * - Global placement
     - -1.9
     - -3.5
   * - Detailed placement before repair
     - -40.1
     - -637
   * - After repair_timing
     - -4.0
     - -4.0

The one failing path starts at ``accumulate_descriptor[4]``, goes through the
16:1 read of the accumulator slots and the first stage of the accumulator's
adder, and ends at ``u_accumulator.u_add.align_small_sig[0]``. About 190 ps of
it is the buffer tree of the slot select bits. It is an RTL path: the slot
read can move one stage earlier.

Eight scan chains of 949 or 950 flops, all on ``clk``, stitched by location.
SLVT was not loaded, so its share is 0%. Stage times: synthesis 24 s,
floorplan 10 s, global placement 293 s, detailed placement 53 s, peak
memory 905 MB.

Not checked here: clock tree, routing, hold and shift-mode timing.

Rerun at commit 9ef83aa, after the accumulator's slot read moved a cycle
earlier: the path above is gone, and the tile places at +10.6 ps after
repair (7,620 flops, 56,034 cells, 7,322.8 um^2, utilization 57.9%,
growth 1.069). Its worst path now runs from the segment tree's root node
into the first stage of the accumulator's adder, 24 levels. The eight
chains hold 952 or 953 flops, and the scan shift simulation measured the
same lengths::

    stage 3_place
    setup_wns_ps 10.6
    setup_tns_ps 0.0
