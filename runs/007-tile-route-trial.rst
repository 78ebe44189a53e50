007 first clock tree and route of the tile (trial)
==================================================

Level ``orinoco_tile``, flow scripts of the commit that adds
``flow/scripts/cts.tcl`` and ``route.tcl``. The netlist was synthesized from
a working tree that held an unfinished change of the accumulator's slot
read, so this run is not reproducible from a commit and its figures only
show where the tile stands. The tree and route stages were run from the
scripts; the route stage outside make, so it has no stamp.

Clock tree: BUFx12, BUFx16f and BUFx24 (LVT) with a BUFx24 root, sinks
clustered 40 to a buffer within 50 um, clock wires estimated on M5 and
routed on M4 to M6. After the tree the SDC is read again with the tree
built, so the port budgets follow the mean arrival, and setup and hold are
repaired (hold at FF with ``scan_en`` free, so the shift paths are
included).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Utilization
     - Cells
   * - Placement
     - +12.7
     - 0
     - not run
     - 57.8%
     - 56,004
   * - Tree, before repair
     - -55.0
     - -859.8
     - not run
     - 59.6%
     - 56,622
   * - Tree, after repair
     - -0.1
     - -0.1
     - +2.6
     - 61.4%
     - 59,744
   * - Global route (router's wire estimate)
     - -51.2
     - -3,166
     - not run
     - 61.4%
     - 59,744
   * - Detailed route, extracted
     - -28.4
     - -433.5
     - -13.7
     - 61.4%
     - 59,744

::

    stage 5_route
    setup_wns_ps -28.4
    hold_wns_fast_ps -13.7
    insertion_mean_slow_ps 243.1

Insertion at SS without derates, with about 25 ps of the ``clk`` port's
driving cell: after routing min 217.3, mean 243.1, max 284.3 ps, skew
67.0 ps. The tile's budget is 220 ps, so the tree misses it by about 65 ps.
The tree builder matches the gated and ungated branches at SS but not at
FF (ungated 145 to 183 ps, gated 135 to 153 ps at FF), which drove 3,119
hold buffers (3% of the area) and leaves the hold misses, worst on
``scan_in`` to the first flop of a chain and on ungated beat registers.
SLVT clock buffers took about 27 ps off the insertion in a trial of the
tree alone; SLVT was not used here.

Global route had no overflow (M2 53.7%, M3 30.8%, M4 20.6%, M5 2.4%,
M6 2.7%). Detailed route converged to no violation in seven iterations
(14,158, 1,577, 889, 11, 2, 2, 0), 228,655 um of wire and 564,182 vias,
in 24 minutes on 4 threads with a peak of 9.0 GB. The GDS was streamed by
KLayout with the kit's layer map.

The worst setup path after routing starts at the root node of the segment
tree (``u_root.u_pass_delay``), runs through the node's before-value
select, the accumulator's operand and the first stage of its adder, and
ends at ``u_accumulator.u_add.align_small_sig``: 21 levels and 3 buffers,
913 ps of data path.

Left for the next pass: the tree structure (shallower gated subtrees and an
ungated tree that lines up with them, or SLVT clock buffers) to meet 220 ps,
hold and setup repair after routing, the accumulator path above, the M2
share of the global route, and every sign-off check on the routed tile.

The tree stage was rerun through make at commit 2bace4d, from the committed RTL
(placement +10.6 ps as in the rerun of run 002). After the tree and its
repair: setup -1.4 ps (TNS -2.5 ps) at SS, hold +0.4 ps at FF, mean
insertion 247.9 ps at SS without derates, utilization 61.0%, 59,036 cells,
154 s. Routing was not rerun::

    stage 4_cts
    setup_wns_ps -1.4
    hold_wns_fast_ps 0.4
    insertion_mean_slow_ps 247.9
