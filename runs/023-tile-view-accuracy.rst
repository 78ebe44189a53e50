023 Accuracy of the tile's Liberty view at the top
==================================================

The top's sign-off times the eight tiles through the tile's Liberty view of
each corner. Flat timing (``make flat-timing``) reads both netlists with
their SPEF and is the check without that abstraction. Until this run the
two were compared on one path only (6.6 ps, run 020). ``make view-compare``
(``scripts/flat_timing/run_view_compare.py``, commits ba16df2 and 7ac712a)
compares them at every tile pin.

The check
---------

For each pin of each tile copy, except ``clk``, the points are the top's
driver, loads and ports on the pin's net; every path through the tile pin
passes one of them, and they carry the same names in both readings. Four
``sta`` sessions read the top with the tiles as netlists (flat) and as the
view, at SS for setup and at FF for hold, with the constraints and scan
cuts of flat timing. Each point's worst path slack is compared, view minus
flat: a positive difference means the view reads more slack than the
layout has. The limit is 5 ps, the extra hold uncertainty that the top's
third ECO stage keeps at the registers fed by the tiles. A point timed
flat and not on the view, a point in one reading only, a missing or
incomplete reading, or an unexpected ``sta`` message fails the check.

The checks of the check, on the readings below (``--compare-only`` on
edited copies): the flat reading given as both readings passes with 0.00
ps at both corners; a view reading with its last line cut fails as
incomplete; one point of the FF view marked untimed fails as "timed flat
and not on the view".

Readings on the databases of record
-----------------------------------

The first version (ba16df2) read each point's slack from the timer's pin
property. On the databases of record (the top of run 020, the tile of run
019)::

   setup at SS: 5606 points on 3448 tile pins, view minus flat from -25.90 to +44.91 ps
   hold at FF:  5606 points on 3448 tile pins, view minus flat from -41.39 to +50.65 ps
                720 points within 20 ps of a miss flat, view minus flat at most +6.87 ps
                worst flat 3.81 ps, view 10.10 ps (u_tile_5/result_data[49])
   hold at FF:  64 points timed on the view only, at tile pins scan_in

By kind of pin, setup at SS: the tile's inputs read +18 to +45 ps more on
the view (a few single control inputs from -26 to +39), its outputs +2 to
+8 ps. Hold at FF: the ``result_data`` outputs, which hold the worst
crossing paths, read +2.0 to +6.9 ps more on the view.

The pin property is not reliable. At ``place16969/A`` (the load of
``u_tile_6/probe_entry[1]``) the view's property read 99.11 ps of hold
slack where the path search (``report_checks -through``) reads 53.40; flat,
both read 48.46. A sample of 140 points of the flat FF reading found the
property above the path search at 4 of them, by up to 49.5 ps. The
outliers above +40 ps at FF come from such points. Commit 7ac712a
therefore searches each point's worst path. That reading took 0.09 s a
point on the view and about 1.3 s flat (about two hours a corner at one
thread, 10 GB each); it was stopped a third of the way through, because
with the rebuild's ECO route beside it the machine ran out of memory (run
022). No complete path-based reading exists yet.

The path search on single pins agrees with the property figures where
both were read:

.. list-table::
   :header-rows: 1

   * - Path through
     - Flat (ps)
     - View (ps)
     - View minus flat
   * - ``u_tile_1/work_data[31]``, setup at SS
     - 496.84
     - 539.70
     - +42.86
   * - ``place16969/A`` (``u_tile_6/probe_entry[1]``), hold at FF
     - 48.46
     - 53.40
     - +4.94

Causes
------

Two are shown by the timing model itself (trial on the tile of record, SS,
the views' own constraints):

* The setup and hold constraints at the tile's inputs are scalars. The
  views are written without ``set_driving_cell``, so they are computed for
  an input that switches in no time. At the top an input's transition
  reaches 156 ps (``u_tile_1/work_data[31]``), and the tile's first
  buffer is slower for it. Written with
  ``set_input_transition 50``, the setup constraint of ``work_data[31]``
  moves from -62.17 to -48.65 ps (fall) and the hold constraint from 95.02
  to 81.53 ps: 13 ps each, in the optimistic direction for setup and the
  pessimistic one for hold.
* The model carries no on-chip variation. Written with the constraints'
  derates (0.95 early, 1.05 late) and with none, the two libraries are the
  same byte for byte but for their name. Inside the tile, flat timing
  derates the data path late and the capture clock early; the view does
  neither for its input checks, about 5% of the 136 ps data path and the
  171 ps clock path of ``work_data[31]``.

On the path through ``u_tile_1/work_data[31]`` the flat reading needs the
data at the tile pin 18.1 ps after the tile's clock edge; the view's
constraint allows 62.2 ps. The outputs, whose arcs are delay tables by
load, differ by 2 to 8 ps; there the clock pin's transition (no time in the
view, 16 ps at the top) is a likely part, not isolated here.

What follows
------------

* The check fails its 5 ps limit at both corners and stays in as a listed
  miss. Setup at the tile inputs is the large error (up to 45 ps), on paths
  that flat timing finds with at least 46 ps of slack. At FF, on the
  crossing paths within 20 ps of a miss, the view reads up to 6.9 ps more
  than flat timing on the property reading, and flat timing itself passes
  (+3.8 ps).
* The top's sign-off is passed on the view; flat timing over both netlists
  passes as well and is the timing of record across the tile boundary.
  A chip-level check on the views should keep at least 7 ps of hold and
  45 ps of setup at the tile pins, or read the tiles flat.
* A view that answers both causes would be written with the top's input
  transitions and with margins for the missing derate. It changes every
  stage of the top, and was not tried.
