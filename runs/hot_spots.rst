IR hot spots
============

The static drop limit of orinoco-spmv, 3% at 1.25 times the power-virus
current, is shared between the two levels because their drops add. The
tile ``orinoco_tile`` takes 0.6% at the workload current (0.75% at 1.25
times), measured from its M7 supply pins, and the top ``orinoco_spmv``
takes 1.8% (2.25% at 1.25 times), measured from the bumps. This record
lists each hot spot, at either level, that has exceeded its level's share,
with the change made for it and the timing before and after.

Drops at the workload current come from the sign-off's ir check over the
stream phase of the workload run at SS. Drops at 1.25 times come from
``make ir-maps`` on the same analysis, which lists the five worst spots of
each rail (``runs/tile_hot_spots.tsv`` and ``runs/top_hot_spots.tsv``),
each at least 8% of the level's width from the others. The grid analyses
of runs 015 and 016 use a load model of their own and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 20 19 22 20 14

   * - Spot
     - Place
     - Drop before
     - Change
     - Drop after
     - State
   * - 1
     - Tile, south-west corner, (25.3, 10.0) um, root buffer of the input
       buffer's gated clock tree
     - VDD 0.718% at workload current, 0.897% at 1.25 times (run 008)
     - M5 straps at 2.7 um over the whole core, and clock clusters of 32
       sinks in place of 40 (run 012)
     - 0.133% at 1.25 times at that place, tile worst 0.406% at workload
       current (runs 012 and 014)
     - cleared
   * - 2
     - Top, spine beside the SRAM banks, worst VDD at the north edge beside
       bank 1 and worst VSS at the south edge beside bank 3
     - VDD 3.36% and VSS 2.78% at workload current, 4.205% and 3.476% at
       1.25 times (run 014)
     - Spine straps on M5, M6 and M7 from 10.8 um to 5.4, 5.4 and 2.7 um
       (run 016)
     - worst anywhere VDD 0.96% and VSS 0.95% at workload current, grid
       analysis (run 016, an estimate); sign-off 1.47% VDD and 1.02% VSS at
       workload current, 1.834% and 1.278% at 1.25 times beside banks 2 and
       3 (run 020); rebuilt from a clean checkout, 1.39% VDD and 1.02% VSS
       at workload current, 1.734% and 1.270% at 1.25 times at the same
       place (run 022)
     - cleared: under the top's 1.8% and 2.25%
   * - 3
     - Top, west end of the spine, (1.7, 183.6) um, hold buffer
     - VDD 2.410% at 1.25 times (run 014)
     - none aimed at it, covered by the straps of spot 2 (run 016)
     - below the worst node of the grid analysis, 0.96% (run 016, an
       estimate); not among the five worst spots of the maps of runs 020
       and 022
     - cleared

Over both levels at 1.25 times, run 014 gives 4.713% VDD and 3.895% VSS
(top 4.205% and 3.476%, tile 0.508% and 0.419%) against 3%. The figure
adds the worst spot of each level, which lie at different places. Run 016
has no combined figure. Run 020 gives 2.257% VDD and 1.717% VSS over both
levels (top 1.834% and 1.278%, tile 0.423% and 0.439% of run 019), against
3%. The rebuild of run 022, the release, gives 2.157% VDD and 1.708% VSS
over both levels (top 1.734% and 1.270%, tile 0.423% and 0.438%). Its
worst spots, like those of run 020, sit under clock leaf buffers in the
spine beside the SRAM banks (``runs/top_hot_spots.tsv`` and
``runs/tile_hot_spots.tsv`` are from run 022).

Spot 1, the tile's input-buffer clock tree (runs 008 to 012)
-------------------------------------------------------------

Run 008's sign-off over the stream phase gave 0.718% VDD (4.52 mV) at
``clkbuf_2_0__f_u_input_buffer.storage_clk`` (25.326, 9.99) um, next to
the gather pins, and 0.486% VSS. At 1.25 times the map gave 0.897% VDD and
0.608% VSS there. Along the row of that buffer the drop had its minima at
the M5 straps (x = 17.7 and 23.1 um) and its peak midway between them,
while one row up or down it was back at about 1.1 mV. The drop was
therefore on the M1 and M2 rails between two M5 via points. Run 012 put
the M5 straps at 2.7 um over the whole core, in place of 5.4 um outside
the middle third. The same build took the clock clusters from 40 to 32
sinks for clock slew, which rebuilt the tree at that place, so the two
changes were not separated. The spot fell to 0.133% at 1.25 times, and
run 014 repeats the tile with the same sign-off drop. Run 010 reran only
the ECO stage on the route of run 008 (setup +6.0 ps, hold +1.1 ps) with
the grid unchanged, and runs 012 and 014 use that stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 008
     - Run 012
     - Run 014
   * - Sign-off setup WNS at SS (ps)
     - -0.2
     - +2.4
     - +1.3
   * - Setup TNS at SS (ps)
     - -0.2
     - 0
     - 0
   * - Sign-off hold at FF (ps)
     - +0.5
     - +0.5
     - +0.3
   * - Route, extracted setup WNS (ps)
     - -24.1
     - -19.5
     - -19.6
   * - Global-route overflow, router markers after the route stage
     - 0, 0
     - 0, 0
     - 0, 0
   * - Insertion min / mean / max at SS (ps)
     - 189.6 / 215.6 / 259.4
     - 188.5 / 213.2 / 232.2
     - 189.1 / 213.4 / 232.8
   * - Power over the stream phase (mW)
     - 26.6
     - 27.4
     - 27.4
   * - Sign-off drop at workload current, VDD
     - 0.718%
     - 0.406%
     - 0.406%
   * - Worst at 1.25 times, VDD and VSS
     - 0.897%, 0.608%
     - 0.507%, 0.419%
     - 0.508%, 0.419%

The M5 straps at 2.7 um take vertical tracks over the whole core. The use
of M5 and M6 by the tile's signal wires was not read in runs 008 to 014.
The last figures are from the global route of run 007 (M5 2.4%, M6 2.7%),
before the change.

Spot 2, the spine beside the SRAM banks (runs 014 to 016)
---------------------------------------------------------

Run 014's sign-off gave 3.36% VDD at (315.3, 186.0) um and 2.78% VSS at
(374.0, 83.7) um at 297 mW, against the top's 1.8%. The map at 1.25 times
puts eight of its ten spots above 2.25%, and seven of them beside the
banks.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 16 40

   * - Rail
     - Place (um)
     - Beside
     - At 1.25 times
     - Worst cell
   * - VDD
     - 315.0, 187.0
     - bank 1
     - 4.205%
     - ``_41827_``
   * - VDD
     - 372.3, 153.3
     - bank 3
     - 3.289%
     - ``FILLER_566_6878``
   * - VDD
     - 301.5, 123.0
     - bank 0
     - 3.053%
     - ``clkbuf_leaf_3_clock_tap_flops_1_south_east_net``
   * - VDD
     - 368.9, 82.5
     - bank 3
     - 2.575%
     - ``place16725``
   * - VSS
     - 375.6, 82.5
     - bank 3
     - 3.476%
     - ``place16717``
   * - VSS
     - 315.0, 156.6
     - bank 1
     - 2.774%
     - ``clkload38``
   * - VSS
     - 392.5, 149.9
     - bank 3
     - 2.467%
     - ``has_head[6]$_DFFE_PP_``

Run 015 read the cause from OpenROAD's grid analysis of run 014's routed
database, with one group of layers or vias at a thousandth of its
resistance at a time. Taking away the resistance of the M8 and M9 mesh
lowered the worst drop only from 17.7 to 16.1 mV. Taking away that of the
single-cut stacks from the rails to the M5 straps lowered it to 12.0 mV,
about a third less, and taking away that of the M5 to M7 straps at 10.8 um
lowered it to 12.0 mV and the worst bank from 12.4 to 2.3 mV. The worst
node of that model is the leaf clock buffer
``clkbuf_leaf_22_clock_tap_flops_1_north_east_net`` at (318.1, 153.1) um,
in the gap between banks 0 and 1. The nearest spine M5 strap to its east
lies inside bank 1's halo and is not built, so the cells there hang on a
rail fed from one side. Of the pitches tried, 5.4, 5.4 and 2.7 um on M5, M6
and M7 gave 6.9 mV (1.10%) VDD and 7.5 mV (1.19%) VSS, against 17.7 mV
(2.81%) for the grid as built. The model reads about 1.2 times lower than
run 014's sign-off.

Run 016 rebuilt the top with those straps. The grid analysis of its first
ECO round gives 6.1 mV (0.96%) VDD, worst at bank 2, and 6.0 mV (0.95%)
VSS, worst at bank 1, about 1.15% at workload current once scaled by 1.2.
The sign-off's ir check and the drop map of run 016 have not been run, so
the spot is not yet shown cleared. Run 017: not yet measured.

Run 016 also changed the tile views (now with the tile's wires), the slew
target of the repairs (250 ps) and the hold margin after routing (15 ps),
so the timing below is not the straps' alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 014
     - Run 016
     - Run 017
   * - Tree after repair, setup WNS / TNS at SS (ps)
     - -4.5 / -188.5
     - -6.6 / -242.7
     - not yet measured
   * - Tree after repair, hold at FF (ps)
     - +1.8
     - +2.8
     - not yet measured
   * - Global route, setup WNS / TNS (ps)
     - -37.7 / -3,214.5
     - -43.1 / -4,028.8
     - not yet measured
   * - Global route, overflow and M6 use of capacity
     - 0, 24.7%
     - 0, 23.6%
     - not yet measured
   * - Global route, M5 use
     - not read
     - not read
     - not yet measured
   * - Route, extracted setup WNS / TNS (ps), hold at FF (ps)
     - -18.5 / -35.3, -31.2
     - -23.4 / -473.4, -27.1
     - not yet measured
   * - Route, router markers
     - 0 after 8 iterations
     - 0 after 9 iterations
     - not yet measured
   * - First ECO, setup WNS / TNS (ps), hold at FF (ps)
     - -93.3 / -113.9, -0.6
     - -21.2 / -721.2, -14.7
     - not yet measured
   * - Second ECO, setup WNS / TNS (ps), hold at FF (ps)
     - +5.0 / 0, +3.2
     - not finished
     - not yet measured
   * - Sign-off timing
     - setup met in both modes at all corners, output hold -7.9 ps at SS
       on ``scan_out[20]``
     - not run
     - not yet measured

The spine's M6 use stayed at about a quarter of its capacity (24.7% and
23.6%), and the route closed with no marker in both runs. The first ECO
round of run 016 ended at 1,370 markers after its incremental route stopped
on a pin without an access point, as in run 014, and its second round had
not finished its full route when run 016 was recorded.

Spot 3, the west end of the spine (run 014)
-------------------------------------------

The map of run 014 gives 2.410% VDD at 1.25 times at (1.7, 183.6) um, the
north-west corner of the spine, under the hold buffer ``hold32006``. No run
analysed this spot apart from spot 2, and no change was aimed at it. The
grid analysis of run 016 finds no node above 0.96% VDD (an estimate), and
the spot lies below that figure in the model. Run 017: not yet measured.

Grid changes below the share
----------------------------

Two earlier grid changes are kept here for their effect on routing. Run
006 widened the M5 straps over the banks from 0.12 to 0.504 um, which took
the worst drop of the placed top's grid-only analysis from 1.61% to 1.32%
VDD (an estimate, inside the share). Run 013 stopped the spine's M6 straps
1 um short of the west and east edges, because the edge pins on their
tracks had left 95 M6 shorts and spacing errors in the route of run 011.
Its route ended with no marker (run 011 stayed between about 100 and 200),
at -45.2 ps setup and -76.7 ps TNS at SS and -51.4 ps hold at FF before
the ECO stage. The drop at the trimmed ends was not measured.

Named risks
-----------

Drop at the tile centre. The lanes sit in the middle third of the tile
core, where the M6 straps are denser. No run has read a drop figure at the
lanes themselves. In the tile's hot-spot table (run 012, which run 014
repeats) none of the ten spots lies at the centre. The centre of the core
is more than the table's spacing (about 12.8 um) from each listed spot, so
its drop at 1.25 times is at or below the fifth spot of each rail, 0.329%
VDD and 0.351% VSS, within the tile's 0.75%. Two listed spots lie in the
middle third of the core height, 0.400% VDD at (143.3, 44.6) um and 0.351%
VSS at (52.6, 39.7) um. The M5 and M6 tracks that the straps take from the
adder tree were not counted. The tile's extracted setup after routing went
from -24.1 ps (run 008) to -19.5 ps (run 012) in the build that added the
denser M5 straps. Run 017: not yet measured.

Clustered clock buffers. At the tile, eight of the ten spots in the
hot-spot table (run 012) have a clock-tree cell as their worst instance,
the worst 0.507% VDD under ``clkbuf_leaf_64_clk_regs`` at (33.3, 2.8) um
and 0.419% VSS under ``clkbuf_leaf_32_u_input_buffer.storage_clk``, both
within the share at 1.25 times. Run 008's spot 1 sat under a clock root
buffer. The clock draws 7.3 mW of the tile's 27.4 mW (run 012), and the
smaller clusters of run 012 added 0.8 mW. At the top, the worst node of run
015's model is a leaf clock buffer, and two of the eight spots of run 014
above the share lie under clock-tree cells. The current of the clock
buffers themselves was not read out at either level, and no clock-buffer
change has been made for the drop alone. Run 017: not yet measured.
