030 Clean build: the ECO stage's count stopped after the tile's second round
=============================================================================

``make -j2 signoff`` from a clean checkout of f1ec5b9, with an empty build
folder on a new machine (15 cores, 47 GB), stopped in the tile's ECO
stage. The second round had routed and extracted its database, and then
the repair that counts what a next round would repair stopped:

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     59515
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_075988_/Y' and net '_031312_' at grid (4275, 58995): found route to 1 pins, expected 2
   Error: eco.tcl, 102 RSZ-0074
   eco: round 2 failed (child process exited abnormally), see build/orinoco_tile/logs/5_eco_r2.log

The same stop, on the same net, was reported from two other machines.

The tile took run 019's course
------------------------------

The tile's clock tree stage mirrored 24,663 cells in its detailed
placement, as in run 019, where runs 022 to 028 mirrored 24,664 (run 022
record). From there the build repeated run 019's figures: the route at
-7.2/-21.5 ps setup and -8.3 ps hold with 0 markers (55.4 min at 4
threads), a first ECO round that routed its 856 changed nets
incrementally, and a second round of 11 hold buffers. Runs 022 to 028 took
the other course, on which the first round's incremental route stops on
DRT-1231 and the second round leaves nothing to repair. Which of the two a
machine takes was not found. The count has run in the round's session
since the ECO stage in rounds (run 025), and no build of that stage had
taken run 019's course before.

Cause
-----

``_031312_`` has three pins: ``_075988_/Y`` (OA21x2), ``_075989_/B`` and
``_085321_/B`` (NOR2x1). Its cells, their places and their access points
are the same in ``5_eco_r1.odb`` and ``5_eco_r2.odb``, so the round did
not change it. Trials on this build's databases, 4 threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the count inside an incremental global route, in the round's session
       (the whole ECO stage in a second build folder)
     - same stop, same net
   * - a new global route before the count, in the round's session
       (copy of ``5_eco_r1``, round 2 run by hand)
     - same stop, same net
   * - new session on the saved ``5_eco_r2`` and its extraction: global route,
       then the repair, with and without an incremental global route
     - passes, nothing to repair (slew and capacitance violations 0)
   * - route stage, new session, repair at a 50% slew margin with and without
       an incremental global route
     - passes, 1,025 buffers on 532 nets, the same in both

The stop therefore follows from the state of the session that routed and
extracted the round, not from the net or from the count's own edits. The
cause inside the resizer was not found.

Fix
---

f039b1f takes the count out of the round's session. After each round,
``flow/scripts/eco_count.tcl`` opens the round's saved database and
extraction in a session of its own, as the next round does, runs the next
round's global route and slew repair without keeping its edits, and writes
``reports/<round>_left.txt``. The top's targeted aims (slow clock leaves,
slow data nets) are counted there too. The count took 2.2 to 2.3 min on
the tile.

After
-----

The ECO stage of the same build at f039b1f, from the same route stage:

.. code-block:: text

   round  slew_buffers  resized_cells  hold_buffers  routed_nets        route  markers  setup_wns_slow_ps  hold_wns_fast_ps  slew_repairs_left  minutes
   route             -              -             -            -            -        0               -7.2              -8.3                  -        -
       1            16             32           373          856  incremental        0               -1.4              -2.6                  0     37.5
       2             0              4            11           35  incremental        0                1.7               7.7                  0     37.3

   stop: round 2 meets the aims on its own extraction

Both rounds' databases are byte-identical to those of the stopped build
(``5_eco_r2.odb`` sha256 a947a8146514cb60), because the count runs after
the round has saved its database. The stage took 74.8 min and 10.3 GB.

The tile's sign-off (``signoff run --record``) at f039b1f gave SIGNOFF PASS
with 27 checks in 43 min beside the top's stages: setup +1.7 ps at SS,
hold +8.0 ps at FF, IR 0.351% at 27.41 mW, clock slew 39.9 ps, the
figures of run 019. Its record changed the tile's rows of
``runs/signoff.csv`` from run 028's (setup +5.1 ps, cell area 7,721.33
um^2) to this build's (+1.7 ps, 7,715.95 um^2).

A picture of the finished tile is ``runs/pictures/tile_final_030.png``
(upper supply layers hidden). The build was stopped in the top's route
stage.

Not checked in this run: the count's targeted part runs only at the top,
whose ECO stage had not run at f039b1f when this record was written.
