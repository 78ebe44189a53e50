025 One ECO stage in rounds, and how far a rebuild repeats
===========================================================

Release 1.0 had four ECO stages at the top (``5_eco``, ``5_eco_2``, the
targeted ``5_eco_3`` and ``5_eco_4``) and two at the tile, with near-copies
of one make rule. The third stage judged hold on the second round's wires,
and in run 022 its own route laid a gather input's wire 10 fF shorter and
left -23.3 ps of hold at FF, which only a fourth stage mended.

The stage
---------

Commit b09c11e (with c6d69bd and 4f2b0ea) replaces them with one stage per
level, ``5_eco``, driven by ``flow/scripts/eco_rounds.tcl``. Each round is
an OpenROAD session of its own (``flow/scripts/eco.tcl``) on the database
and extraction of the round before it, the route stage's for the first.
On the top it first makes the targeted edits of ``flow/scripts/eco_fix.tcl``
(clock leaves over the slew aim split, repeaters on slow data nets, 5 ps
more hold uncertainty at the registers fed by the tiles). Then every round
repairs slew, setup and hold, places only new and resized cells, routes the
changed nets incrementally (a full route after a stop or markers), saves,
extracts and reads setup at SS and hold at FF on its own extraction. The
stage stops when setup and hold are at or above zero with no markers and
no slew repair left, when a round makes no edits, when a round does not
improve the worst of setup and hold (the round before is then taken), or at
the level's limit of rounds (tile 3, top 4). Each round's database is kept
and ``reports/5_eco_rounds.txt`` holds one line a round.

Extraction in the session that routed does change the database: on the
tile's route stage the DEF held 90,959 patch shapes before
``extract_parasitics`` and 447 after. Each round therefore saves its
database before it extracts, and the next round starts a new session.

The tile's rounds
-----------------

On the tile's route stage of the release 1.1 build (same figures as run
022's: -5.5/-24.8 ps setup, -7.6 ps hold), in a copy of the build and again
in the build itself:

.. list-table::
   :header-rows: 1

   * - Round
     - Slew buffers
     - Resized
     - Hold buffers
     - Nets routed
     - Route
     - Markers
     - Setup WNS / TNS (ps, SS)
     - Hold (ps, FF)
     - Time
   * - 1
     - 13
     - 12
     - 366
     - 781
     - full, after DRT-1231
     - 0
     - -1.8 / -1.8
     - +3.6
     - 66.3 min
   * - 2
     - 3
     - 2
     - 92
     - 193
     - incremental
     - 0
     - +5.1 / 0
     - +8.0
     - 19.3 min

The second round meets the aims. Peak memory was 9.97 GB. These are run
022's figures exactly. The top's use of the stage has not run yet; its
targeted edits were exercised on the tile's database with lowered aims.

The tile's DRT-1231 stop
------------------------

The first round's incremental route stops again, in the router's second
iteration::

   [ERROR DRT-1231] Pin u_input_buffer.storage\[7\]\[134\]$_DFFE_PP_/SE does not have access point

Trials showed that the pin keeps its access point in the route stage's
database, in the repaired database and after ``pin_access`` is run again.
Its net (scan enable, 24 pins) is not freed, but freed nets have guides over
the flop, and after the first iteration a short lies 1.1 um away, between
the flop's own output net and a hold buffer's net. The stop repeats from a
saved database in a new session and with ``-droute_end_iter 2``. The cause
inside the router was not found. The full route that follows adds about 45
minutes to the round and ends with 0 markers, so the tile's first round is
not incremental. Not tried: freeing the nets around the pin and routing
incrementally once more.

Repeatability
-------------

A rebuild of 160a3f0 on another machine of the same kind (AMD EPYC, 15
cores; one ``make -j2 signoff``, 6 h 21 min, 21.0 GB peak) repeated the
tile in every figure read and the top up to its route, and then parted:

.. list-table::
   :header-rows: 1

   * - Top, stage
     - Run 022
     - Rebuild at 160a3f0
   * - tree: hold buffers
     - 2,178
     - 2,178
   * - route: setup WNS
     - -12.1 ps
     - -12.1 ps
   * - first ECO round: hold buffers, nets routed again
     - 403, 1,064
     - 404, 1,067
   * - second round: hold buffers, nets routed again
     - 88, 159
     - 16, 58
   * - third stage: hold buffers
     - 255
     - 147
   * - sign-off setup at SS / hold at FF
     - +10.1 / +5.0 ps
     - +7.3 / +5.0 ps
   * - flat setup SS / hold FF / insertion / skew SS
     - +6.7 / +4.2 / 583.3 / 77.4
     - +6.3 / +4.1 / 583.2 / 77.1
   * - drop over both levels at 1.25 times, VDD / VSS
     - 2.157% / 1.708%
     - 2.157% / 1.708%

What was looked for in the ECO, on this machine:

* Thread counts. Every session runs with ``-threads 4`` and the router with
  the level's ``ROUTE_THREADS``. Sampling showed 5 threads before the route
  and 8 during it, never a pool sized to the 15 cores.
* Orders. The only order taken from object addresses was an ``lsort
  -unique`` on pin handles in the clock-leaf split, replaced by a dict
  keyed by name. No file listing or array order is used.
* Repeats. Three runs of the first round up to its route (one limited to
  two processors) gave byte-identical databases. Two runs of the whole
  first round from the same ``5_route.odb`` gave a byte-identical
  ``5_eco_r1.odb`` and the same counts, marker sequence (900, 96, stop) and
  figures. Their extractions differ in the date line alone, so the SPEF
  checksums in the rounds table differ from run to run.
* Arithmetic. The timer's reading of the routed tile (slack of every
  register input at both corners, to the timer's single precision) was
  identical with glibc's FMA and AVX2 paths turned off
  (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``), although a test program
  of ``exp``, ``log`` and ``pow`` gives other last bits that way. So the
  timer's figures do not show a dependence on those paths here.

No fault was found in the flow that would make the first round depend on
anything but its inputs and its thread count. Equal figures at the route do
not prove equal route databases or tile views, and the rebuild's databases
were not kept, so where the two builds parted is not known. The rounds
table now gives a checksum of ``5_route.odb`` and of each round's database,
which a later rebuild can compare. Until a rebuild shows otherwise, a chip
team should take the spread above as what a rebuild can move: 2.8 ps of the
top's sign-off setup, 0.4 ps of flat setup, and nothing measurable at the
tile or in the drop.
