008 tile from placement to GDS
===============================

Level ``orinoco_tile``, flow of commit da6e5e8, RTL unchanged since 2bace4d.
Every stage ran through make (``make tile-views``), with four threads except
the detailed routers, which took eight when the machine's load allowed.

Changes over run 007: the clock tree uses SLVT buffers (BUFx12, BUFx16f and
BUFx24), the repair after the tree keeps 15 ps of setup margin for the loss
between placement estimates and extracted wires, and a new ECO stage repairs
the routed database before fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Insertion min / mean / max (ps)
     - Cells
     - Utilization
   * - Placement
     - +10.6
     - 0
     - not run
     - ideal
     - 56,034
     - 57.9%
   * - Tree, after repair
     - +13.8
     - 0
     - +1.2
     - 202.1 / 226.6 / 253.9
     - 59,504
     - 61.3%
   * - Global route (router's estimate)
     - -41.3
     - -2,028
     - not run
     -
     - 59,504
     - 61.3%
   * - Detailed route, extracted
     - -24.1
     - -108.6
     - -11.6
     - 190.0 / 215.9 / 258.2
     - 59,504
     - 61.3%
   * - ECO, extracted
     - -0.2
     - -0.2
     - +0.5
     - 189.6 / 215.6 / 259.4
     - 60,059
     - 61.6%

Insertion is at SS without derates and includes about 25 ps of the
``clk`` port's driving cell. SLVT buffers took the mean from 247.9 ps (run
007, LVT) to 226.6 ps after the tree. The tile's 220 ps budget is met by
the mean but not by the latest flops (259.4 ps); skew inside the tile is
69.7 ps. SLVT cells are 0.6% of the tile.

The route stage converged to no violation in 36 minutes (14,158 markers
after the first pass). The ECO stage found 19 setup endpoints on the
extracted wires and repaired them with 41 threshold swaps and 3 upsizes,
then inserted 437 hold buffers with 8 ps of margin::

    [INFO RSZ-0051] Resized 44 instances: 3 up, 0 up match, 0 down, 41 VT
    [INFO RSZ-0032] Inserted 437 hold buffers.
    eco: 0 nets lose their wires here, 1213 signal nets to route

The incremental route of those 1,213 nets stopped on an untouched flop::

    [ERROR DRT-1231] Pin u_multiply_lanes.g_lane\[0\].u_multiply.g_level\[5\].g_compress\[0\].x\[31\]$_DFF_P_/SI does not have access point

The stage then routed every net again on its guides. That route stalled at
133 violations from its seventh iteration to its 64th::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      5      0      2      0      1
    EOL                  3      0      0      0      0      0      1      0
    Metal Spacing        6      0      4      0      0      0      1      0
    Short               70      1      6      0      2      0      1      0
    eolKeepOut          21      0      3      0      3      0      3      0

The markers are spread over the whole tile, mostly on M2. The ECO stage ran
its own global route without the route stage's layer adjustment of 0.25, so
its guides filled M2 to the last track, which is the likely cause. The
script now sets the same adjustment and runs ``pin_access`` first; a rerun
of the stage on a copy of this route is run 010.

Figures of the finished tile (``6_final``): 60,059 cells, 7,620 flops, 8
scan chains of 952 and 953 flops, 229,085 um of signal wire and 567,537
vias. The stages took 165 s (tree), 2,134 s and 9.4 GB (route), 1,615 s
and 10.8 GB (ECO) and 47 s (fill, GDS, netlist and SPEF). Its views for the
top were written from ``6_final`` with propagated clocks, one corner a
session.

Sign-off
--------

``signoff run signoff/orinoco_tile.toml -j 4`` on this database (flow commit
da6e5e8) took 20 minutes. Routing, DRC, LVS, grid, power, IR, equivalence,
crossings and the SDC checks pass; the verdict was FAIL only because their
rows still stood in ``signoff/pending``, which now lists the real misses.
The router's checker, run afresh by the sign-off, finds none of the 133
markers that the ECO's router reported::

    routing  rules: 0 violations; shorts: 0 shorts; opens: 0 of 60345 signal nets open
    power    total: 9.367 mW on the run test=workload,case=workload, mode func, corner SS
    ir       drop/VDD: 0.38841 % (at most 0.6), 2.45 mV at clkbuf_leaf_17_clk_regs (122.904, 25.65)
    ir       drop/VSS: 0.45651 % (at most 0.6), 2.88 mV at clkbuf_2_2_0_clk_regs (110.862, 32.4)
    drc      note: the deck ran on 36 of the die's 153 windows
    lvs      note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins

The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -0.2 ps at SS, one endpoint
     - the ECO's setup repair stopped at its margin on the extracted wires
       and the router moved a few wires after it; run 010 ends at +6.0 ps
   * - clocks
     - clock slew 60.88 ps at TT on 7 of 7,620 flop clock pins (limit 60)
     - the latest leaf cluster, the one at 259 ps, under ``u_pointer_fifo``
   * - electrical
     - slew 0.40 ns on 3 pins at SS (limit 0.32 ns)
     - an output port buffer and a placement buffer, not repaired after
       routing
   * - gatesim
     - every run stops at 4 to 5 ns
     - the pointer arbiter's round-trip assertion fired before the reset had
       reached the arbiter, since the netlist's flops start random; the
       assertion now waits for the first reset (commit f20a968)

Power and IR over the stream phase
----------------------------------

The first power check averaged the whole workload run (1,339.5 ns), which
holds the pointer load, the search and the drain, and gave 9.37 mW. The
power-virus load is the stream phase alone, so the configuration now names
the run's ``stream_start_ns`` and ``stream_end_ns`` as the window
(``signoff run --only power,ir``, flow commit da6e5e8)::

    power  total: 26.59 mW on the run test=workload,case=workload, mode func, corner SS
    power  note: activity is counted from 850.5 to 1112.5 ns of the run's 1339.5
    ir     drop/VDD: 0.71762 % (at most 0.6), 4.52 mV at clkbuf_2_0__f_u_input_buffer.storage_clk (25.326, 9.99)
    ir     drop/VSS: 0.48603 % (at most 0.6), 3.06 mV at clkbuf_2_0__f_u_input_buffer.storage_clk (25.326, 10.26)

At 1.25 times that current the drop map (``make ir-maps``) gives 0.897% on
VDD and 0.608% on VSS. The five worst spots of each rail sit on clock
buffers (``runs/tile_hot_spots.tsv``); the worst is the root buffer of the
input buffer's gated clock tree in the south-west corner, next to the
gather pins, and not the lane datapath at the tile centre, where the straps
are denser. No strap, via or buffer change has been made for it yet.

.. image:: pictures/tile_ir_vdd.png

Left open: the misses above, the tile's VDD drop, the latest tile flops at 259.4 ps against the
220 ps budget of the plan, and the record row of the full run.

.. image:: pictures/tile_final.png
