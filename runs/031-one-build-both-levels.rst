031 One build of both levels, and the trigger of RSZ-0074
=========================================================

The build of run 030 (a clean checkout of f1ec5b9 with an empty build
folder, continued at f039b1f) was continued at c0f5613 with
``make -j2 signoff`` on the same machine. Its stamps put every stage up to
the tile's route and the top's clock tree stage at the same inputs, so
those were kept, and the tile's ECO stage ran again because 6a1f4f8 and
29d2b0b changed its scripts.

The trigger of RSZ-0074
-----------------------

Run 030 moved the count of what a next round would repair into a session
of its own, but did not find why the resizer failed in the round's
session. The trials below narrow it. Each starts a new session on a copy
of the stopped build's ``5_eco_r1.odb`` (sha256 f4a9ca26e969a338, the
same as this build's), runs the tile's second round from the top of
``flow/scripts/eco.tcl`` to the point named, and then runs the count's
slew repair (``repair_design -slew_margin 20 -cap_margin 20``) under a
``catch``, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Session runs up to
     - Slew repair
   * - global route and the round's own slew repair
     - passes, nothing to repair
   * - the setup repair (``vt_swap,sizeup,swap``)
     - RSZ-0074 on ``_031312_``
   * - the setup repair with ``vt_swap`` only
     - RSZ-0074 on ``_031312_``
   * - the setup repair with ``sizeup`` only
     - RSZ-0074 on ``_031312_``
   * - the setup and hold repairs, without ``swap``
     - RSZ-0074 on ``_031312_``
   * - the setup repair, then ``estimate_parasitics -placement``
     - passes, 2 buffers (Steiner estimate)
   * - the hold repair, the placement of the new cells, the end of the
       incremental global route
     - RSZ-0074 on ``_031312_`` at each of the three points
   * - the detailed route; then the extraction; then the SPEF read back;
       then a new global route (one session, four repairs)
     - RSZ-0074 on ``_031312_`` at each of the four points
   * - a new session on the saved ``5_eco_r2.odb``: global route, repair
     - passes, nothing to repair
   * - a new session on the saved ``5_eco_r2.odb``: extraction in the
       session, global route, repair
     - passes, nothing to repair

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_075988_/Y' and net '_031312_' at grid (4275, 58995): found route to 1 pins, expected 2

So the trigger is the setup repair earlier in the same session, with
either kind of move. After it, a slew repair that builds its trees from
the global route fails on a net that the setup repair left unchanged, and
a new global route in the session does not clear the fault. The detailed
route and the extraction play no part. The setup repair resized four
cells (``_069057_``, ``_068663_``, ``_068554_`` and the buffer
``place1451``, each from L to SL), none of them on ``_031312_``; its
trial moves that were undone are not reported, so which of them leaves
the fault was not found. The fault lies in OpenROAD's resizer or global
router, whose source is not installed here.

Where it can occur
------------------

The flow runs a slew repair (``repair_design``) after a setup repair
(``repair_timing``) in one session nowhere at c0f5613. In the placement
stage (``flow/scripts/place_detail.tcl``) and the clock tree stage
(``flow/scripts/cts.tcl``) the slew repair comes first, and neither
stage has a global route. The route stage (``flow/scripts/route.tcl``)
repairs nothing. Each ECO round (``flow/scripts/eco.tcl``, both levels)
repairs slew before setup and hold, and its targeted edits at the top
come before both. The count (``flow/scripts/eco_count.tcl``, since
f039b1f) opens the round's saved database, so no setup repair precedes
its slew repair. Before f039b1f the count ran in the round's session,
after its setup repair, which is why round 2 of the tile stopped on the
course of runs 019 and 030. The same order ran in every round of runs 025
to 029, on the 24,664 course and at the top, without the stop, so the
fault depends on which cells the setup repair tries.

The build
---------

``make -j2 signoff`` at c0f5613, in the build folder of run 030, with
nothing else of size beside it except the trials above (4 threads each)
and the tile build below:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - tile ECO stage, again
     - 82.5 min, 10.0 GB
     - the same two rounds as run 030 (+1.7 ps setup, +7.7 ps hold, 0
       left), ``5_eco_r1.odb`` f4a9ca26e969a338 and ``5_eco_r2.odb``
       a947a8146514cb60 as before, so the tile's finish and views were
       kept by their stamps
   * - tile sign-off (``signoff run --record``)
     - 55 min, beside the top's route
     - SIGNOFF PASS, 27 checks, the figures of run 030; ``runs/signoff.csv``
       unchanged
   * - top route
     - 104.7 min, 15.5 GB
     - -42.9/-273.3 ps setup, -20.2 ps hold at FF, 0 markers, mean
       insertion 525.7 ps at SS
   * - top ECO stage
     - see below
     - the first run of the count's targeted part

A clean clone of c0f5613 built the tile into an empty build folder beside
it (``make tile-eco``, about 3.8 h under the load of this build). Its
``4_cts.odb``, ``5_route.odb`` (778435d7e79be27d), ``5_eco_r1.odb`` and
``5_eco_r2.odb`` are byte-identical to this build's, so on this machine
the tile's part of the build does not depend on the earlier commits at
which it began. Its ``3_place.odb`` has another checksum, which was not
followed, since the clock tree stage that reads it gave the same
database. The SPEF files differ only in their DATE line.

The top's ECO stage
-------------------

The count's targeted part ran for the first time, in 6.0 min after round
1, and found the aims of ``flow/orinoco_spmv/eco_fix.tcl`` not yet met
(``reports/5_eco_r1_left.txt``):

.. code-block:: text

   slow_clock_leaves_left 0
   slow_data_nets_left 9
   slew_repairs_left 27

.. code-block:: text

   round  slew_buffers  resized_cells  hold_buffers  repeaters  routed_nets        route  markers  setup_wns_slow_ps  hold_wns_fast_ps  slew_repairs_left  minutes
   route             -              -             -          -            -            -        0              -42.9             -20.2                  -        -
       1           152              3           964         60         2007  incremental        0               -6.8              -9.9                 27     64.7
       2            14              0            60          9          138  incremental        0               +7.1              +3.7                  5     57.9

After round 2, 2 slow data nets and 5 slew repairs were left, so a third
round ran. It repaired 21 nets, and its incremental route took 18.5 min
for its first iteration. The build was stopped in that route's second
iteration, so the top's ECO stage did not end, and the top's finish,
views, sign-off and own scripts did not run. The stage runs from its
first round when the build goes on. The top's rounds took 58 to 65 min
each on this machine, against 25 to 28 min in run 029; the incremental
route's first two iterations take about 18 min each.

Not checked in this run: the top's sign-off, hand-off views and own
scripts; whether the third round meets the aims.
