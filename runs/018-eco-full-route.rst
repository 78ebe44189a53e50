018 ECO with a new route; both levels by make
=============================================

The ECO stage now routes the repaired placement again from no wires, as the
route stage does, instead of routing only the repaired nets on top of the
old wires. Both levels were then rebuilt by ``make -j2 signoff`` on commit
18981f7 (RTL 32c9403): the tile from its floorplan, the top from its
floorplan on the new tile views. A trial of port register fences at the top
came first and was not taken.

Why the incremental ECO route failed
------------------------------------

Every ECO round of runs 014 to 017 stopped in its detailed route on a pin
without an access point::

  [ERROR DRT-1231] Pin u_input_buffer.storage\[7\]\[134\]$_DFFE_PP_/SE does not have access point
  [ERROR DRT-1231] Pin u_ptr_arbiter.pending_address\[0\]\[31\]$_DFFE_PP_/SE does not have access point

Each named pin was an SE or SI pin of an SDFHx1 whose cell, neighbours and
nets the round had not changed (checked against the route stage's database
for the top's stop above: no cell within 3 um moved or changed, and the SE
net kept its 21 pins). SDFHx1 is one of the few cells with M2 pin shapes
(SE is an M2 bar across the cell, D and SI share an M2 track). Trials on run
017's databases:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - tile ECO database before its route, routed incrementally in a new session
     - 831, 87 markers, then the same DRT-1231 stop in iteration 2
   * - top ECO database before its route, the same
     - DRT-1231 on ``u_ptr_arbiter.pending_address[0][31]/SE`` in iteration 0
   * - the tile's 96 markers after its full reroute in run 017
     - 48 M2 shorts; of the first 20 read, 19 lie over a BUFx2 that the ECO
       had inserted or changed and 1 (M3) over no cell
   * - tile ECO placement, all wires removed, global and detailed route as in the route stage
     - 13,467 to 0 markers in 8 iterations (28 min, 4 threads); setup -0.3 ps, hold +3.2 ps

So the stop does not come from the session's state, and the markers of run
017 came from routing the new cells among the old wires. The ECO
(flow/scripts/eco.tcl) keeps its repair and its placement of new and changed
cells, connects the new cells' supply pins, and then, if any cell or pin
changed, removes every signal wire and runs the route stage's global and
detailed route. The incremental attempts and their retries are gone.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold (ps, FF)
     - Markers
   * - route
     - -7.2 / -21.5
     - -8.3
     - 0
   * - first ECO, 18981f7 (1 slew net, 36 resized of which 30 by threshold, 372 hold buffers)
     - +3.1 / 0
     - +2.9
     - 0
   * - ECO again, 2ca2348 (12 slew nets with 16 buffers, 36 resized, 373 hold buffers)
     - +1.7 / 0
     - +4.6
     - 0

The first ECO stage took 51 min (route 29 min at 4 threads). Its sign-off
failed only on electrical::

  fail slew/func/SS: 9 pins over; worst place2083/A 0.3248 ns (at most 0.32)
  fail slew/func/FF: 17 pins over; worst place2083/A 0.3371 ns (at most 0.32)

``place2083/A`` hangs on a net of 68 loads driven by a BUFx10. Its slew was
295.5 ps at SS on the route stage's extraction, under the 304 ps that the
repair's 5% margin allowed, and 324.8 ps after the new route. The repair
now keeps 20% (commit 2ca2348). The ECO was run again in a build folder of
its own from the same routed tile (make redid only the ECO and what
follows), and that tile's ``signoff run --record`` gives SIGNOFF PASS with
26 checks passed: setup +1.7 ps at SS, hold +4.6 ps at FF, IR 0.351% VDD at
27.4 mW, clock slew 41.1 ps at TT, skew 30.5 ps, 0 router markers and no
DRC error. The lock check is not applicable in that folder, which lies
outside the repository's usual place; ``--only lock`` passes in the
repository. That tile is the tile of record (``runs/pictures/tile_final_018.png``).
The scan shift of its eight chains passes on its finished netlist (7,620 of
7,620 flops, ``run_scan_sim.py --level tile --stage 6_final``).

Top
---

The top was built by ``make -j2 signoff`` on the first tile views of this
run (18981f7). Its tree stage met setup (+13.0 ps) and hold (+1.4 ps). The
route ended with 0 markers and no overflow after 4 extra congestion
iterations, at -7.6 ps setup (TNS -17.1 ps) and -29.3 ps hold, against
-28.5 ps and -875 ps TNS in run 017. The scan shift of the top's own
chains 64 to 80, stitched by clock leaf since run 017, passes on this routed
netlist (12,038 of 12,038 flops, ``--level top --stage 5_route``); chains 0
to 63 run through the tiles and were not shifted here. The make then stopped, because the
tile's sign-off had failed (above) and make ends on a failed target. The
top's ECO was therefore run as a trial on that routed database with commit
2ca2348 (flow/scripts/eco.tcl run by hand on a copy, 4 threads, route 8).

The repair found 848 slew and 2 capacitance violations at the 20% margin
(998 buffers in 790 nets, 87 resized), 18 setup endpoints (25 resized, 23
by threshold) and 615 hold endpoints (1,125 hold buffers). The new route of
the whole top then ended with 0 markers, so the DRT-1231 stops and the
thousands of markers of runs 016 and 017 are gone at the top as well. Its
timing after the round is worse than before it: setup -34.9 ps (TNS
-3,077.8 ps) and hold -18.6 ps at FF, against -7.6 ps and -29.3 ps on the
route. A route from no wires moves the wires of paths that the repair did
not touch, and the top's ports and spine carry long nets whose timing
follows those wires. Not yet read: which paths lost the slack. The top's
ECO needs a second round on this extraction, or a repair that is judged
after the new route, before it can close; the slew margin of 20% is
probably too wide for the top (848 nets repaired against 246 at 5% in
run 017).

At the end of this session the top was being rebuilt on the tile of record
by ``make top-route`` (placement and tree done, route running); that run was
stopped with the session and has no figures.

Port register fences (trial, not taken)
---------------------------------------

Run 017's worst paths run from ``gather_valid[6]`` to the gather counters,
which the placer had put about 200 um from the west edge (110 ps of port
wire). A trial fenced every register that a west or east data port reaches
through gates alone (1,955 cells in a 19.3 um strip at the west end of the
spine, 739 in a 10 um strip at the east end), excluding registers that
another data port reaches too. The fences held in global placement, but:

* after the tree the worst path was still a gather counter (-11.4 ps, TNS
  -250.9 against -2.7 / -17.1 in run 017): its clock came 80 ps before the
  reference register, and the tree stage's hold repair put three buffers
  (75 ps) on the port input;
* the global route needed more than 22 extra congestion iterations (run 017:
  4) and was stopped.

The west strip packs 1,536 data inputs and their 1,536 outputs into too
little width, and the west taps of the spine's clock come early. Both need
their own fix before a fence is tried again; the gather paths stay open.
