027 Build of release 1.1 from a clean checkout (in progress)
============================================================

A clone of 160a3f0 with an empty build folder of its own ran ``make
tile-route`` from 09:26, alone on a new machine (15 cores, 47 GB). It was
moved to 4f2b0ea for the tile's ECO stage (``make tile-finish``, 12:25)
and to 06092f2 for ``make -j2 signoff`` (13:35), each time going on from
its saved stages. The run is not finished: it was stopped at 14:45 in the
top's ECO stage, after the top's route stage had been saved. Nothing of it
is release 1.1 yet.

The tile
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to tree
     - 9.9 min
     - 24,664 cells mirrored in the tree stage, as in run 022
   * - route
     - 41.8 min, 12.0 GB
     - -5.5/-24.8 ps setup, -7.6 ps hold at FF, 0 markers (run 022's figures)
   * - ECO stage (run 025)
     - 67.4 min, 10.1 GB
     - round 1 full route after DRT-1231, -1.8 ps; round 2 incremental, 193
       nets, +5.1 ps setup, +8.0 ps hold, 0 markers
   * - finish
     - 0.7 min
     -
   * - views, each corner
     - 4.1 to 4.5 min
     - written with the present views script and the bootstrap transitions
   * - sign-off (``signoff run --record``)
     - 19.3 min
     - SIGNOFF PASS, 27 checks: setup +5.1 ps, hold +8.0 ps, IR 0.351% at
       27.41 mW; ``runs/signoff.csv`` unchanged by its record

The ECO stage's databases of both rounds are byte for byte those of the
trial of run 025, made 40 minutes earlier on a copy of the same route stage
with another machine load. The tile's first attempt at the ECO stage, at
b09c11e, was stopped after 20 minutes, because the commits after it changed
the scripts that the stage reads.

The views of the finished tile pass their wrapper check (``make
tile-views-check``, run on the same files in a second build folder; the
views are identical to the byte), view minus layout in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs, setup
     - Inputs, hold
     - Outputs, the bounded analysis
   * - SS
     - -37.6 to 0.0
     - -33.7 to 0.0
     - setup -0.14 to +0.04
   * - TT
     - -34.4 to 0.0
     - -30.9 to 0.0
     - setup -0.08 to +0.05
   * - FF
     - -29.9 to 0.0
     - -27.0 to 0.0
     - hold -0.09 to +0.01

Each corner's check took about 4.3 minutes. The margins of the SS view run
14.2 to 18.7 ps on setup and 13.5 to 17.7 ps on hold, and its output
delays rose 0.4 to 22.1 ps over the model as the timer wrote it.

The top
-------

The top's placement, tree and route stages of this build are identical to
the byte to those of a second build of the same commit in the development
build folder, which took the tile's databases from the trial of run 025
(identical, above) and so ran about 35 minutes ahead. Its figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, placement
     - 9.4 min
     -
   * - tree
     - 6.2 min
     - 2,352 slew buffers on 692 nets, 2,325 hold buffers; setup +3.1 ps,
       hold +4.0 ps at FF after its repair; every register and gate clock
       pin within 24.3 um of its driver
   * - global route
     -
     - -48.9 ps setup (``claim_ready`` into the claim registers), TNS
       -5,470 ps
   * - route
     - 38.3 min, 15.1 GB
     - -9.0/-61.9 ps setup, -20.8/-588.8 ps hold at FF, 0 markers, mean
       insertion 540.1 ps at SS, latest top register 583.3 ps (run 022:
       -12.1/-20.3 ps setup)

The tree after routing, on the route stage's extraction (one corner
loaded, the constraints alone):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - worst register clock slew
     - 40.3 ps (SRAM clock pin 40.7 ps), none over 50 ps
     - 38.5 ps, none over 50 ps
   * - top registers
     - 514.7 to 583.3 ps
     - 369.9 to 427.7 ps
   * - tile clock pins
     - 320.3 to 329.7 ps
     - 237.1 to 245.5 ps
   * - largest tap spreads
     - 38.3, 30.4, 30.0 ps
     - 33.4, 31.9, 27.9 ps

With the tile's own 194 to 235 ps at SS (its route stage), the flops of
both levels lie between about 515 and 583 ps at SS, an estimate until flat
timing reads the finished levels. The first ECO round of the second build
split no clock leaf (none is over the 50 ps aim), put 55 repeaters on slow
data nets, 121 slew buffers on 116 nets and 761 hold buffers (3,196
crossing registers at 13 ps of hold uncertainty), and routed 1,658 nets
again. Its incremental route counted 6,124 markers after the router's first
iteration (the tile's first round: 900). It was stopped there, 21 minutes
in, to leave the machine to this build's route stage, so the top's ECO
figures are still to come from this build. A picture of the routed
top of the second build is ``runs/pictures/top_route_027.png`` (upper
supply layers hidden).

The routed top gives the tile pins transitions outside the bootstrap file
at every corner (``make tile-view-transitions-check`` on the route stage:
490 transitions at SS). Some are slews that the ECO stage repairs (up to
561 ps at ``scan_in[3]`` and 382 ps at ``gather_data[96]`` at SS, over the
320 ps limit). The file is therefore to be written from the finished top of
this build, and the top built again on the views that follow from it.

Not done
--------

The top's ECO stage, finish, views, sign-off, the own scripts and ``make
view-compare`` have not run in this build. No figure of this record is a
sign-off figure of the top.
