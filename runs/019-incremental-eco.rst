019 Incremental ECO route; both levels by one make from an empty build
======================================================================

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

The tile's own checks on these databases: the scan shift of its eight chains
passes on the finished netlist (7,620 of 7,620 flops,
``run_scan_sim.py --level tile --stage 6_final``), the four-state reset
simulation passes (``run_reset_sim.py``), and the drop map at 1.25 times the
workload current (``ir_map.py`` on this sign-off's ``ir`` run) gives 0.423%
VDD at (119.2, 45.4) um beside the clock load cell ``clkload4`` and 0.439%
VSS at (70.2, 14.0) um under the leaf buffer
``clkbuf_leaf_28_u_input_buffer.storage_clk``
(``runs/pictures/tile_ir_vdd_019.png``, ``tile_ir_vss_019.png``). The
finished tile is ``runs/pictures/tile_final_019.png``.

Top: the tree and its hold repair
---------------------------------

The top's tree stage met setup (+14.5 ps) with 2,414 slew buffers on 701
nets and 2,164 hold buffers for 707 endpoints (run 017: 2,312). A copy of
the stage stopped before its hold repair lists the endpoints under 6 ps of
hold slack at FF: 384 of the 529 listed are the gather data registers
``tile_gather_data[*]``, each loaded straight from its input port
``gather_data[*]`` through one input buffer (12 ps). The input ``-min`` is 0
at the reference register, which sits at the mean arrival of the top's own
registers, and these registers are clocked up to 61 ps after it::

    346.0  346.0   clock network delay (propagated)
      0.0  346.0 v input external delay
                 359.2   data arrival time
    407.6  407.6   clock network delay (propagated)
    -63.4          slack (VIOLATED)

The clock arrivals at the placement estimate (``arrivals.tcl`` on the tree
stage's database, per tap) show why: the taps are trimmed by their mean, and
the largest taps (``flops_1_north_east`` with 1,338 sinks,
``flops_2_north_west`` with 1,260) spread 38 to 45 ps inside at FF and sit
15 to 20 ps later than the gated taps. The gather registers lie in those
taps, so about a quarter of them come later than the reference. The rest of
the list is 74 scan links into SI (the result stage's slots among them) and
44 paths from tile 1 and tile 5 outputs into spine registers.

Two trials of the tree stage on the same placement (not taken):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold endpoints
     - Hold buffers
     - Setup after repair (ps)
   * - this run's tree
     - 707
     - 2,164
     - +14.5
   * - taps of their own for the 1,215 registers that a data input reaches
       within three cells, trimmed 15 ps before the others
     - 1,085
     - 2,353
     - +13.7
   * - the same, and taps of more than 400 sinks split west to east
     - 1,086
     - 2,258
     - +10.2

   * - taps of more than 300 sinks split west to east, no port taps
     - 861
     - 2,256
     - +4.5
   * - taps of more than 150 sinks split
     - 1,025
     - 2,635
     - not read

With the port registers early, their own outputs fail hold into the next
stage instead (``u_ptr_loader.input_data`` into
``u_ptr_arbiter.write_data``, launched at 337 ps and captured at 396 ps at
FF). Smaller taps make it worse, not better: each tap is trimmed on its
own, and the trims come in steps of one delay buffer (19.7 to 19.8 ps a
stage at SS in this run), so the tap means of this run's tree lie between
516.8 and 536.1 ps against their 526.0 ps target. Every added tap adds such
an offset between neighbours. Two more trials changed the trim cell:

.. list-table::
   :header-rows: 1

   * - Trim cell
     - Step at SS (ps)
     - Tap means at SS (ps)
     - Hold endpoints
     - Hold buffers
     - Setup after repair (ps)
   * - BUFx12 (this run)
     - 19.8
     - 516.8 to 536.1
     - 707
     - 2,164
     - +14.5
   * - BUFx2
     - 16.6
     - 518.2 to 534.0
     - 655
     - 2,417
     - -3.5
   * - BUFx4
     - 21.8
     - 517.2 to 536.3
     - 678
     - 2,406
     - +10.0

Neither narrows the tap means much, and both take more hold buffers, so
the trim step is not the lever either. What stays is the reference: the
input ``-min`` of 0 counts from a register at the mean arrival of the top's
own registers, and any gather register clocked after that mean needs a
hold delay on its port. The count of hold buffers stays open.

Top: route and the ECO rounds
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold (ps, FF)
     - Markers
     - Notes
   * - tree, after repair
     - +14.5 / 0
     - (met at the 6 ps margin)
     - not routed
     - 2,414 slew buffers on 701 nets, 2,164 hold buffers; 5.7 min
   * - global route
     - -52.4 / -9,047.3
     - not reported
     - 7 extra congestion iterations, no overflow left
     - run 018: 4 extra iterations
   * - route
     - -40.9 / -367.6
     - -33.3 (TNS -3,979.5)
     - 0
     - mean insertion 535.1 ps at SS
   * - first ECO round, incremental route
     - -6.6 / -33.0
     - -5.9 (TNS -9.7)
     - 0
     - 171 slew nets with 231 buffers (run 018 at a 200 ps aim: 848 nets),
       9 cells resized for 49 setup endpoints, 1,077 hold buffers for 552
       endpoints; 2,469 nets routed again; 50.7 min
   * - second ECO round, incremental route
     - +6.7 / 0
     - +5.0
     - 0
     - 27 slew nets with 34 buffers, 1 cell by threshold for 8 setup
       endpoints, 39 hold buffers for 28 endpoints; 131 nets routed again
       (1,000, 17, 7 and 0 markers over its four iterations);
       24.7 min

The route's worst setup path runs from ``u_fixup.tile[2]`` to
``u_fixup.result_row[31]`` through an INVx1 with 14 loads (160 ps of slew)
and an AND3x1 driving 16 fF (206 ps), launched 101 ps after its capture
clock (598.1 against 497.3 ps, 56.6 ps of it given back as common path
pessimism). Then come ``claim_ready`` into ``claim_data`` (-14.8 ps) and
``gather_valid[7]`` into the gather counters ``nonzeros_left`` (-10.3 ps).

The first round's incremental route went 8,100, 495, 353, 129, 102 and 92
markers over its first iterations and then 34, 14, 13, 6 and 2; two M2
shorts between port nets at the west edge (x about 3 um, y about 118 um)
stayed through the stubborn iterations and cleared in the last of them. The
round took 50.7 min in all: repair, 2 min of pin access, about 37 min of
detailed route at 8 threads, then extraction.

The first attempt of this round ended in a Tcl error after its last
report, because ``flow/scripts/eco.tcl`` was edited (and put back) while
the stage was still reading it; make then deleted the round's database. The
stage was run again by make from the same inputs. No script of the flow is
to be edited while a stage that reads it is running.

That edit was the first test of a marker retry (free the nets that the
router's marker report names and route them again before the full route).
It is not committed, and it showed a fault of the ECO script as it stands:
``tee -file LOG {detailed_route -output_drc $drc_file ...}`` runs the route
without substituting its variables, so the marker reports of every ECO
round of this run went to files named ``$drc_file`` and
``$drc_file-10.rpt`` (and so on) in the repository's root. The count of
markers comes from the router's log and is not affected. The fix waits for
the next rebuild, because any change to the ECO script redoes both levels'
ECO rounds.

Top sign-off (stopped)
----------------------

The make started ``signoff run signoff/orinoco_spmv.toml --record -j 8`` on
the finished top at 07:41. By 08:26 these checks had passed: lock, size,
design, structure, equiv, bench, coverage, placement, rtl, mutants, grid,
crossings, lvs (1,270 s), macros (2,042 s), drc (2,352 s) and power
(2,517 s); antenna, rebuilt and frozen were not applicable. gatesim passed
24 of 24 runs on the synthesized and final netlists, among them the bench's
BIST run from three random starts and from all ones (``BENCH PASS``), and
failed only on its pending row, which nothing failed under any more::

  FAIL  gatesim      24 of 25 items passed, 359 s
          fail pending/*: nothing fails under the pending row orinoco_spmv:gatesim: remove the row

The row is removed. The run was then stopped with the session, before
routing, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record had finished, so the top has no
verdict from this run. The tile's sign-off ran a second time in the same
make (the target always runs) and gave SIGNOFF PASS with the same figures.
