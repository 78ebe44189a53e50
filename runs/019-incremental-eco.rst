019 Incremental ECO route; both levels by one make from an empty build
=====================================================================

``make -j2 signoff`` was started with an empty build folder, so every
result of this run comes from committed files. The tile's ECO was changed
twice while the run was going, each time before the stage had produced a
database, and the make was started again from its saved stages; the tile's
databases of record therefore come from commit 62a3262 (RTL 32c9403),
with the stages before the ECO unchanged since the first start at a6ea4f3.

Why the incremental ECO route stopped
-------------------------------------

Every ECO round of runs 014 to 018 that routed only its changed nets stopped
on a pin without an access point (DRT-1231), each time an SE or SI pin of an
SDFHx1 that the round had not changed. The round called ``pin_access``
before its repair, to give the global route the router's access points, and
the router keeps those access points in memory for the rest of the session.
The repair then resized, moved and added cells, and the detailed route
worked on access points of the old placement.

A trial on a copy of this run's routed tile left that call out, so that the
router computes the access points only when the detailed route starts, on
the repaired placement (flow/scripts/eco.tcl of commit 6791f59 with the
route part of the old incremental ECO, run by hand, 4 threads). The round
routed its 856 changed nets around the old wires of all others with no
stop: 977, 97, 58, 1, 1 and 0 markers over its iterations, in 8 min 15 s,
after 5 min 25 s of pin access. A second trial that kept the call and
computed the access points again after the placement was stopped before
its route, when the first trial had answered.

The ECO (commit ff3b8ab) now takes the wires off every net whose pins
changed or that reaches a cell that moved or changed, routes those nets
incrementally, and falls back to the full route of run 018 only if markers
remain. Its report says which route it took and how many nets it routed.

The slew repair's margin is now the level's own (commit 6791f59). The top
sets 250 ps as its design limit in its clock script, 22% under the
sign-off's 320 ps, and the ECO's 20% came on top of that, a 200 ps aim:
848 slew nets in run 018's top trial, against 246 at 5% in run 017. The top
repairs to its 250 ps with no further margin; the tile keeps 20% under
320 ps.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold (ps, FF)
     - Markers
     - Notes
   * - route
     - -7.2 / -21.5
     - -8.3
     - 0
     - 31.7 min at 4 threads; the same figures as run 018
   * - first ECO round, incremental route
     - -1.4 / -2.4
     - -2.6
     - 0
     - 12 slew nets with 16 buffers, 36 resized (30 by threshold), 373 hold
       buffers; 856 nets routed again; 16.8 min (full route of run 018: 51 min)
   * - second ECO round, incremental route
     - +1.7 / 0
     - +7.7
     - 0
     - 8 setup endpoints (4 cells by threshold), 11 hold buffers; 35 nets
       routed again; 16.2 min
   * - sign-off
     - +1.7
     - +8.0
     - 0
     - SIGNOFF PASS, 27 checks passed

The first round's worst path after its route runs from the segment tree's
root delay register through a 58-load and a 70-load buffer into the
accumulator's alignment register, with the launch clock 36 ps later than the
capture clock (233.2 against 197.5 ps); the round's own cells moved no wire
of that path, and 5 ps of setup margin was not enough for the changed loads
around it. The tile therefore takes a second round on the first round's
extraction (commit 62a3262), which is cheap now that a round routes only
its own nets.

The sign-off of the tile (``signoff run signoff/orinoco_tile.toml --record
-j 4``, started by the make) gives SIGNOFF PASS: setup +1.7 ps at SS, hold
+8.0 ps at FF, static IR 0.351% VDD (2.213 mV) at 27.4 mW, clock skew
29.3 ps, clock slew 39.9 ps, mean insertion 214.7 ps at SS, 0 router
markers and no DRC error, utilization 61.3%.
