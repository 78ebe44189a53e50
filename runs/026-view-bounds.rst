026 Liberty views that bound their layout, and their complete check
===================================================================

Run 023 showed the tile's view reading up to 44.9 ps more setup slack at SS
and 6.9 ps more hold slack at FF than flat timing, from input constraints
computed at zero transition and from a model without derates. This run
changed how the views are written (commits 1b366fa to 06092f2) and how they
are checked (55217b9 to d44d2f5). The finished databases of the release 1.1
build did not exist yet, so every figure here comes from the tile's route
stage of that build (before its ECO rounds) or from a provisional top, and
none is a figure of the release.

How a view is written
---------------------

Small experiments on the tile's model first:

* A larger data transition raises the setup constraint (+2.2 to +36 ps over
  the transition bounds below) and lowers hold; a larger clock transition
  does the reverse (0.11 ps). Setup constraints are therefore written with
  the largest data and the smallest clock transition, hold constraints the
  other way round. The clock pin's transition moves the output arcs the
  other way again, so each corner writes three models (setup, hold, delay)
  and ``flow/scripts/view_merge.py`` joins them.
* OpenSTA applies the level above's ``-cell_delay`` derate to a model's
  delay arcs (118.77 ps became 124.71 ps late and 113.74 ps early) and not
  to its check arcs, and a derated and a plain model are identical. Each
  setup and hold constraint therefore carries a margin, what the derates
  take from that pin's worst path: on the tile 13.8 to 18.7 ps (setup) and
  13.4 to 17.7 ps (hold) at SS, 8.6 to 11.9 ps at FF.
* With SPEF read, ``write_timing_model`` put the outputs up to 20 ps short
  of delay and 81 ps short of transition at SS and gave the output pins the
  tile's own 2 fF of wire. Output delays and transitions are measured with
  the timer at each load of the table, divided by the derate that the level
  above applies, and output pins carry no capacitance.

The tile's transitions come from ``flow/orinoco_tile/view_transitions.tcl``,
written by ``make tile-view-transitions`` from a top placed and
clock-tree-built on earlier tile views, with parasitics estimated from
placement (a bootstrap: clock 18.0 to 19.9 ps at SS, data pins 16 to 293 ps
at SS). ``make tile-view-transitions-check`` passed on that top and failed
on two edited copies of the file (one SS maximum lowered, one FF minimum
raised). The file must be written again from the routed top, and the check
run against it.

The wrapper check
-----------------

``make tile-views-check`` and ``make top-views-check`` time each view in a
wrapper against the netlist with its SPEF, at both ends of each pin's
transition bounds, and fail above 0.5 ps. On the tile's route stage, view
minus layout (ps; negative is pessimism):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at SS
     - Hold at FF
   * - inputs, release 1.0 script
     - +14.4 to +58.4
     - -22.9 to +9.7
   * - inputs, present script
     - -38.1 to 0.0
     - -27.0 to 0.0
   * - outputs, release 1.0 script
     - +5.0 to +6.9
     - +2.2 to +8.8
   * - outputs, present script
     - -0.1 to +0.1
     - -0.1 to 0.0

Hold at SS (inputs -34.1 to 0.0) and setup at FF (inputs -30.0 to 0.0) are
bounded too; at the outputs those two read +9.0 to +20.8 and +6.0 to +12.9
ps, because an output arc serves both analyses of its corner and is written
for setup at SS and TT and for hold at FF. The release 1.0 views failed the
check in 35 groups at each of SS and FF. The top's SS view, written on a
provisional top's clock tree stage, read at most +0.10 ps at its inputs
(the cause was not isolated, hence the 0.5 ps limit) and up to +42 ps of
hold at its outputs (not bounded); its margins run 1.0 to 48.9 ps. Time per
corner: tile views 5 min, tile check 6 min, top views 21 min, top check 35
min.

The check in place
------------------

``make view-compare`` now compares, by a path search at each point, every
tile pin of all eight copies and every port of the top (details in the
verification document). A test on a top placed from the release 1.1 build's netlist (SPEF
of parasitics estimated from placement) with the tile's route stage and
views of the release 1.0 script gave, view minus flat in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Inputs
     - Outputs
   * - tile
     - SS setup
     - +16.7 to +53.1
     - +0.8 to +7.5
   * - tile
     - FF hold
     - -11.3 to +9.7 (+6.6 within 20 ps of a miss)
     - +0.3 to +8.8
   * - top
     - SS setup
     - +4.9 to +640.6 (data inputs up to +51.5)
     - -30.9 to +5.6
   * - top
     - FF hold
     - +3.0 to +40.0
     - +13.8 to +40.3

So the check fails on the release 1.0 script, as run 023 found. ``rst_n``
reads +640.6 ps and ``reg_rst_n`` +57.2 ps, because the view cannot carry
the resets' ``set_max_delay -ignore_clock_latency``. The error at one tile
pin differs by up to 30 ps between the eight copies (median 8 ps), so every
copy is compared. Both corners took 831 s with three flat sessions at once
(5.8 to 6.4 GB each) and 1,385 s with two on the routed tile (6.5 to 7.0
GB), so ``make signoff`` now ends with the check. Every 50th point was also
searched without the fanout limit; all 165 flat and 166 view repeats a
corner agreed.

Not done
--------

No view of a finished level was written with the present script, and
``make view-compare`` has not read the present views. The transitions
file is a bootstrap. Only the two ends of each transition range are
tested, so behaviour between them is taken to be monotonic. The resets'
margins cover their data path only, and the wrapper check does not compare
the resets.
