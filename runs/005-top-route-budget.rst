005 first global route of the top (review finding DR-10)
========================================================

Level ``orinoco_spmv`` at commit 409dac1, on the placement of run 004,
``make top-route-budget`` (global route M2 to M7 with congestion allowed,
50 congestion iterations)::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2800215        867074           30.96%             0 /  0 /  0
    M3             3547861        478869           13.50%             0 /  0 /  0
    M4             2699251        776689           28.77%             0 /  0 /  0
    M5             2656354         51775            1.95%             0 /  0 /  0
    M6             1990691        248453           12.48%             0 /  0 /  0
    M7             1876830          3642            0.19%             0 /  0 /  0
    Total         15571202       2426502           15.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1504286 um

No gcell overflows, so there is none at the SRAM row or at the cut west of
it. Track use at the two cuts of the spine (route guides across a vertical
line, against the tracks of the spine height; M2 and M4 blocked over the
42 um of each unrotated bank):

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
     - All
   * - West of the SRAM group
     - 44.1%
     - 39.5%
     - 30.8%
     - 2,392 of 6,147 tracks, 38.9%
   * - Through bank 0
     - 48.8%
     - 54.5%
     - 34.6%
     - 1,959 of 4,339 tracks, 45.1%

The spine is 104.76 um, set by the 2.5:1 outline. The track count of 1,796
signals across the worst cut gives a floor of 84.24 um at 60% use, and the
route confirms the margin: the busiest layer at the worst cut is 54.5% used.

The first route on this placement gave 59 GRT-0041 warnings, from an M8
strap on the south die edge whose vias to the mirrored tiles' M7 pins ended
9 nm outside the die. The M8 straps are now centred on the die height, and
the warning is gone.

The route script reads the overflow per region from the router's congestion
report, which the router writes only when something overflows; a missing
report is therefore read as zero overflow. The figure above rests on the
router's own table, not on that reading.

Rerun at commit 9ef83aa on the rerun of run 004: no overflow on any layer
(M2 31.3%, M4 28.3%, M6 12.9% used in all). At the cut west of the SRAM
group 36.2% of the tracks are used, and through bank 0 47.5%, with M2 the
busiest at 54.9%::

    congested_gcells 0 overflow 0
    west all guides 2238 tracks 6179 use_pct 36.2
    bank all guides 2074 tracks 4371 use_pct 47.5
