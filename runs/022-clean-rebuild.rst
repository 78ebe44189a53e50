022 Rebuild from a clean checkout (release 1.0)
================================================

A fresh clone of commit ba17245 with an empty build folder of its own ran
``make -j2 signoff`` from 15:25, beside run 021. It is the run that a
release needs: both levels built and signed off from committed files by
make. It ended at commit 7ac712a with SIGNOFF PASS at both levels, the own
scripts passing and ``make handoff`` done; 7ac712a is release 1.0.

The rebuild does not repeat the databases of record
---------------------------------------------------

Synthesis, floorplan and both placement stages of the tile gave files
identical to those of runs 019 to 021 (same checksums). The clock tree stage
did not, at the same thread count (4). Its logs differ in one line of the
detailed placement's mirroring step, and in nothing before it::

   run 019:  [INFO DPL-0020] Mirrored 24663 instances
   run 022:  [INFO DPL-0020] Mirrored 24664 instances

From there every database differs. The tile's route ended with 0 markers
at -5.5 ps and -24.8 ps TNS of setup on its extraction (run 019: -7.2 and
-21.5 ps).

Two more runs of the clock tree stage on run 019's placement, side by side
at 4 threads each, both gave this run's result (24,664 cells mirrored, the
same database to the byte). The stage repeats today, then, but run 019's
database, made on the same machine with the same program and the same
inputs as far as the stamp names them, differs from it by that one cell.
The cause was not found. A rebuild must be judged by its own sign-off.

The tile's first ECO round stopped
----------------------------------

The round repaired 9 slew nets with 13 buffers, resized 13 cells and added
366 hold buffers, freed 781 nets and routed them incrementally: 900 and 96
markers over the first two iterations, then::

   [ERROR DRT-1231] Pin u_input_buffer.storage\[7\]\[134\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 179 DRT-1231

The script of ba17245 had no fallback for a stop (only for markers), so the
stage failed and make ended at 16:37.

A trial on a copy of this tile route repeated the stop on the same pin. The
flop, every cell within 0.6 um of it in its own and the neighbouring rows,
and its scan-enable net (24 pins, wires kept) are the same before and after
the repair's placement, so the stop is not caused by a new cell beside the
pin. A likely reading, not confirmed in the router's code, is that the
router rips up unchanged nets near markers in its repair iterations and
then needs an access point that its incremental setup never gave this pin.
Computing the
access points of every cell again (``pin_access``) and repeating the
incremental route stopped on the same pin in the same iteration.

Fix
---

Commit bedea55 moves the steps that the repair rounds and the third stage
share into ``flow/lib/eco.tcl`` and sends a stopped incremental route to
the full route from no wires, which the markers already took (run 018 routed
the repaired tile that way to 0 markers in 51 minutes). The marker report
now goes to the stage's report folder, because the route command is passed
as a list. With the shared steps, the top's third stage on run 019's second
round (trial, 4 threads and 8 for the router) gave a database identical to
run 020's ``5_eco_3.odb`` (263 nets routed again, 0 markers, +6.6 ps
setup, +0.9 ps hold).

The same clone was moved to bedea55 and make was started again at 18:08
from its saved stages. Nothing before the ECO was redone, because the
stamps of those stages do not name the ECO files.

Progress at bedea55
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Markers
     - Notes
   * - tile, first ECO round
     - -1.8 / -1.8
     - 0
     - incremental route stopped on the same pin, full route of all nets
       to 0 markers; 781 nets changed; 52.7 min
   * - tile, second ECO round
     - +5.1 / 0
     - 0
     - incremental route of 193 nets; 16.3 min
   * - tile sign-off
     - +5.1 (hold +8.0 at FF)
     - 0
     - SIGNOFF PASS, 26 checks; IR 0.351% VDD at 27.4 mW, skew 30.5 ps,
       clock slew 40.7 ps, utilization 61.3%
   * - top, tree
     - not read
     - not routed
     - 2,415 slew buffers on 698 nets, 2,178 hold buffers (run 019: 2,164)
   * - top, route
     - -12.1 / -20.3
     - 0
     - run 019: -40.9 / -367.6; 42.8 min

The tile's ``lock`` check was not applicable in that clone, because its
folder had no copy of the locked limits beside it. The clone was then
moved beside them (its build folder stayed where it was) and pulled to
5e0720d, which changed no file that a stage reads; its tile sign-off of
21:00 passed all 27 checks, ``lock`` included.

The top's ECO rounds
--------------------

.. list-table::
   :header-rows: 1

   * - Stage (commit)
     - Edits
     - Nets routed again, markers
     - Setup WNS (ps, SS) / hold WNS (ps, FF) after
     - Time
   * - first round (5e0720d)
     - 220 slew buffers on 168 nets, 10 resized, 403 hold buffers
     - 1,064 incremental, 0
     - +7.5 / -2.9
     - 29.3 min
   * - second round (5e0720d)
     - 15 slew buffers, 88 hold buffers
     - 159 incremental, 0
     - +3.7 / +0.3
     - 27.8 min
   * - third, targeted stage (5e0720d)
     - 6 clock leaves split, 4 repeaters, 255 hold buffers (3,196 crossing
       registers at 13 ps)
     - 478 incremental, 0
     - +16.7 / -23.3
     - 27.7 min
   * - fourth stage, a repair round (5a96f5d)
     - 4 hold buffers
     - 8 incremental, 60 markers in the first iteration, 0 after
     - +11.6 / +5.0
     - 24.4 min

Every round routed incrementally and ended with no marker.

The third stage's hold
----------------------

The third stage repairs hold on the second round's extraction, then routes
the changed nets again. Its worst path after the route::

   Startpoint: gather_data[1412] (input port clocked by clk)
   Endpoint: u_gather_stage.west_data[1412]$_DFF_P_
   5_eco_2:  wire5846/Y -> D  30.2 fF, slew 170.4, wire 50.9 ps   slack   +1.2
   5_eco_3:  wire5846/Y -> D  20.7 fF, slew  84.9, wire 25.2 ps   slack  -23.0

(FF, one corner loaded, the constraints alone.) Neither cell moved or
changed; the wire from the input's buffer to the register came out 10 fF
shorter in the stage's route, and 25 ps faster, after the hold repair had
judged it on the old wire. The run of record (020) had met hold at +0.9 ps
with the same stage, so the stage's result depends on which nets the route
lays again. Commit 5a96f5d adds a fourth stage that repeats the repair round
(``eco.tcl``) on the third stage's own extraction, and the finish takes it.
Nothing before it was redone, because no stamp names the stage list.

The first attempt of the fourth stage was killed by the kernel at 22:50
(out of memory, 16 GB in the router) while two flat readings of run 023
(10 GB each) and a probe ran beside it; the stage was started again
without them.

Sign-off, own scripts and hand-off at 7ac712a
---------------------------------------------

``make -j2 signoff`` from 22:51 went on from the fourth stage and ended at
01:50:

* ``orinoco_tile``: SIGNOFF PASS, 27 checks (``lock`` included); setup
  +5.1 ps at SS, hold +8.0 ps at FF, IR 0.351% VSS and 0.338% VDD at 27.41
  mW, skew 30.5 ps, clock slew 40.7 ps at TT, mean insertion 214.8 ps.
* ``orinoco_spmv``: SIGNOFF PASS, 29 checks; setup +10.1 ps at SS
  (``gather_data[402]`` into its west register), hold +5.0 ps at FF (the
  pointer arbiter's return stage), slack 36 of 36 items, IR 1.388% VDD (8.74
  mV) and 1.016% VSS (6.40 mV) at 300.0 mW (macros 254.8 mW), skew 68.6 ps,
  clock slew 45.8 ps at TT, mean arrival 534.1 ps at SS and 384.6 ps at FF,
  gate-level runs 24 of 24 with the BIST on the final netlist, DRC and LVS
  clean. These rest on the tile's view (run 023).
* Own scripts: scan shift of all 81 chains (72,998 flops), four-state
  reset simulation, flat timing (setup +6.7 ps at SS inside tile 3, hold
  +4.2 ps at FF from tile 1's ``result_data[41]`` into its arrive
  register; insertion 505.9 to 583.3 ps at SS and 356.5 to 417.3 ps at FF,
  skew 77.4 ps at SS and 60.8 ps at FF), drop maps at 1.25 times (2.157%
  VDD and 1.708% VSS over both levels), check-final (SLVT 0.81%, tile
  utilization 61.3%, channels 10.530 um, aspect 2.500).

``make handoff`` then ran at 7ac712a. It recomputed the stamp of every
stage of both levels, ran none of them, and wrote the views of both levels
to ``build/handoff/`` (12 files a level, 6.3 min). No stamp file changed its date, so
every stage of the run was made from the inputs of 7ac712a. That proves
equal inputs, not equal databases (see the tree stage above).

Make time: 15:25 to 16:37, 18:08 to 20:35, 20:52 to 22:24, 22:24 to 22:50
and 22:51 to 01:50, 8 h 37 min in all. About 1.5 h of it was redone after
stops: the tile's first ECO round before its fallback, the top's first
ECO round stopped by a landing, the top's finish and views after the third
stage, and the fourth stage killed for memory. The tile's sign-off ran in
each invocation that reached it.

Pictures: ``pictures/top_final_022.png``, ``pictures/tile_final_022.png``,
``pictures/top_ir_vdd_022.png``, ``pictures/top_ir_vss_022.png``,
``pictures/tile_ir_vdd_022.png`` and ``pictures/tile_ir_vss_022.png``.
