016 top level: denser spine grid, tile views with wires
========================================================

Level ``orinoco_spmv``, rebuilt with make from synthesis on the flow of
commit b4d8d94 and the RTL of 32c9403, against the tile database of run 014
(built from the RTL before the assertion change, shown equivalent) and its
views written again with the tile's SPEF. The run differs from run 014 in
four ways:

- spine straps at 5.4 um on M5 and M6 and 2.7 um on M7 (run 015),
- tile views that carry the tile's extracted wires, where run 014's had none,
- repairs from the tree on aimed at 250 ps of slew,
- a 15 ps hold margin in both ECO rounds.

A first attempt also mapped the top's logic with choices (``dch -f`` ahead
of ``map -D 450``), which gave 38,125 cells against the limit of 39,000.
Its tree stage ended at -30.4 ps and -5,075.5 ps TNS after repair, against
-4.5 ps in run 014, on ``result_ready`` and ``claim_ready`` into the result
and claim registers::

    -30.4   result_ready[7] -> result_data[455]$_DFFE_PP_ (capture clock 452.9 ps, mean 514.1 ps)

That build was stopped, the map was taken back, and the build started again
from synthesis. It was stopped once more after placement, when the tile
views were found to carry no wires, and started again from the top's
floorplan with the new views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Notes
   * - Placement
     - +7.8
     - 0
     - not run
     - 51,344 cells
   * - Tree, before repair
     - -109.9
     - -46,328.4
     - not run
     - 54,544 cells
   * - Tree, after repair
     - -6.6
     - -242.7
     - +2.8
     - 2,411 buffers on 692 nets for slew, 7,494 hold buffers, mean insertion 486.4 ps
   * - Global route
     - -43.1
     - -4,028.8
     - not run
     - no overflow; M6 at 23.6% and M7 at 1.4% of their capacity
   * - Route, extracted
     - -23.4
     - -473.4
     - -27.1
     - 0 markers after 9 iterations, 2,564 s, 15.6 GB
   * - ECO, extracted
     - -21.2
     - -721.2
     - -14.7
     - 266 slew buffers, 5,538 hold buffers; 1,370 router markers; 71,144 cells; 4,250 s

The denser grid routed as well as run 014's: no global-route overflow and no
router marker after nine iterations, with M6 at 23.6% of its capacity
(24.7% in run 014). The hold repair at a 15 ps margin took 5,538 buffers in
the first ECO round.

Both ECO rounds stopped in their incremental route on a pin without an
access point, as the first round of run 014 did, and fell back to routing
every net again::

    [ERROR DRT-1231] Pin u_result_stage.g_port\[6\].g_place\[7\].word\[28\]$_DFF_P_/SI does not have access point
    eco: the incremental route stopped on a pin without access, all 57728 routed nets are routed again

The first round's full route came down to 1,370 markers in five iterations
and stayed there through iteration 64. Its worst setup paths are a gather
input into its west register (-21.2 ps) and ``claim_ready`` into the gather
stage's counters (-14.2 ps); its worst hold paths are shift-mode chain links
in the gather stage (-14.7 ps at FF). The second round found 325 setup and
535 hold endpoints, added 685 hold buffers and 42 slew buffers, and stopped
on ``u_result_stage.g_port[0].arrive_data[11]$_DFF_P_/SI`` in its second
iteration with 220 markers left. Its full route ended at 137 markers after
33 minutes, with -13.3 ps setup (-189.6 ps TNS) and -12.1 ps hold at FF on
the flow's extraction, and the finish and views were written from it. The
database was kept for the trials of run 017 and has no sign-off run. The
access-point stop after the ECO's placement is the next thing to mend,
because each fallback costs a full detailed route.

Grid analysis of the first ECO round's database by the method of run 015
(estimates, toggle rate 0.2, banks 6 mW, tiles 27.43 mW): 6.1 mV (0.96%) on
VDD and 6.0 mV (0.95%) on VSS, both worst at a bank (bank 2 on VDD, bank 1
on VSS), against 17.7 mV (2.81%) for run 014's grid. Scaled by run 015's
ratio of 1.2 to the sign-off's figures that is about 1.15% at workload
current, inside the top's 1.8%. The sign-off's own ir check, timing,
clocks and electrical checks of this run are not run yet.
