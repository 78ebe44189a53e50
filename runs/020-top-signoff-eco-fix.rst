020 Top sign-off of run 019 and a third, targeted ECO stage
===========================================================

The top of run 019 (second ECO round, commit 62a3262) was judged by the
checks that its stopped ``signoff run`` had not reached, in a run of its own
(``signoff run signoff/orinoco_spmv.toml --only routing,ir,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``,
8 cores, 90 min). With the 16 checks and the gate-level runs that run 019's
sign-off had passed, every check of the top passed except two:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place19506/A 0.3216 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 95.113 ps (at most 60), result_data[339]$_DFFE_PP_/CLK; 38 of 12042 pins over
   PASS  routing      6 of 6 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row orinoco_spmv:ir: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row orinoco_spmv:slack: remove the row

Setup and hold pass in both modes at every corner on the tile's views
(worst setup +3.7 ps, worst hold +4.2 ps over the items). The top's static
drop at the workload current is 1.47% VDD and 1.02% VSS against its 1.8%
(300 mW). The goals check could not be judged by a run with ``--only``. The
pending rows for ir and slack were removed.

The project's scripts on the same databases: the scan shift passes on all
81 chains (72,998 flops), the four-state reset simulation passes,
``check-final`` passes (SLVT 0.82% of 531,784 cells, tile utilization
61.3%, channels 10.530 um, aspect 2.500), and the drop maps at 1.25 times
the virus current give 1.834% VDD and 1.278% VSS at the top, 2.257% and
1.717% over both levels, against 3%. Flat timing fails on one item:

.. code-block:: text

   PASS setup_wns_ss_ps 1.8 (limit >= 0)
   FAIL hold_wns_ff_ps -1.2 (limit >= 0)
   PASS insertion_max_ss_ps 577.2 (limit <= 600)
   PASS skew_ss_ps 77.3 (limit <= 100)
   hold_crossing_ff_start u_tile_5/result_data[47]$_DFF_P_/QN
   hold_crossing_ff_end u_result_stage.g_port[5].arrive_data[47]$_DFF_P_/D
   skew_ff_ps 86.4

Causes
------

Clock slew. The flow's extraction at TT reproduces the sign-off's figure
(95.1 ps at ``result_data[339]``). Two kinds of leaf make up the 55 clock
pins over 55 ps at TT:

* ``clkbuf_3_0__f`` and ``clkbuf_3_1__f`` of the tap
  ``clock_tap_flops_3_south_east``, H-tree branches that the tree builder
  placed at (581, 121) um, drive eight and five registers of result port
  5's output stage at x = 508 to 512 um, 70 um away. The registers have
  not moved since placement (same place in 3_place, 4_cts, 5_route and
  5_eco_2), so the tree was built so. The wire sets the slew: 26.7 ps of
  wire delay and 89.6 ps of slew at the sink from 13.0 ps at the driver.
* leaves of 32 registers behind one clock gate (``clock_gate_128``, 212,
  219, 230 and two more, the result stage's place registers), each driven
  by one BUFx24 with the registers spread over about 20 um: 55 to 74 ps
  at the far registers.

At SS these slews read 1 to 2 ps above TT, because the wire sets them.

Data slew. ``place19506/A`` is the end of a 139 um gather wire from
``wire5337`` (BUFx16f at the west edge) with 35 fF of wire. The flow's
extraction also reads 321.6 ps there, but the ECO's ``repair_design``
works on the global route's estimate and saw it under its 250 ps aim.

Crossing hold. The top's timing on the tile's FF view reads +5.4 ps on the
same path where flat timing reads -1.2 ps, 6.6 ps apart. The ECO rounds
repair hold to 5 ps, so the views' difference at the tile outputs is not
covered.

The stage
---------

``flow/scripts/eco_fix.tcl`` runs on the second round's database and
extraction as stage ``5_eco_3`` (settings in
``flow/orinoco_spmv/eco_fix.tcl``):

* each clock leaf with a sink over 50 ps at SS is split in two groups by
  the place of its sinks, and a copy of its buffer, fed from the same
  net, drives the group farther from the buffer, so that the sinks stay at
  the tree's depth;
* each data net with a load over 288 ps at SS (10% under 320 ps) gets a
  BUFx12f half-way between its driver and those loads;
* the 3,196 registers that capture the tiles' outputs get 13 ps of hold
  uncertainty (8 ps of the constraints plus 5 ps), then setup and hold are
  repaired as in the rounds before;
* only new and resized cells move, and the changed nets are routed
  incrementally.

On a copy of the build (trial, 4 threads and 8 for the router, as make
runs it): 8 leaves split (13 result-port registers moved to copies of the
two H-tree branches, 13 to 16 registers to the copy of each of six
clock-gate leaves), 3 repeaters, no setup repair needed, 119 hold buffers
on 117 endpoints, 263 nets routed again to 0 markers, 24.2 min in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps, SS)
     - Hold (ps, FF)
     - Markers
     - Cells
   * - second ECO round (run 019)
     - +6.7 / 0
     - +5.0
     - 0
     - 58,120
   * - third stage, trial
     - +6.6 / 0
     - +0.9 (between result-stage place registers)
     - 0
     - 58,250
   * - third stage, by make (run 020)
     - +6.6 / 0
     - +0.9 (between result-stage place registers)
     - 0
     - 58,250

Made by ``make -j2 signoff`` at commit 9c385e7 from run 019's saved stages,
the stage repeated the trial's figures exactly (1,449 s). Its worst hold on
its own extraction, +0.9 ps, lies between two of the result stage's place
registers (``g_port[4].g_place[6].word[51]`` into
``g_port[4].g_place[5].word[62]``) at the constraints' 8 ps, not at a tile
crossing: the repair aimed at 5 ps before the route, and the route took
4 ps of it. The next paths are +2.6 and +4.2 ps, also in the result stage. On its extraction
no clock pin is over 55 ps at TT or SS, and no data pin is over the limit.

Sign-off and scripts on run 020
-------------------------------

.. code-block:: text

   SIGNOFF PASS orinoco_tile: 27 passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row orinoco_spmv:electrical: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row orinoco_spmv:clocks: remove the row
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL orinoco_spmv (not signed off): 27 passed; failed: clocks, electrical

The two rows were left in when the make was started, so the run that
cleared them failed on them. They are removed; ``signoff/pending`` is
empty, and the verdict waits on the next run of the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019 (second round)
     - Run 020 (third stage)
   * - clock pins over 60 ps at TT
     - 38, worst 95.1 ps
     - 0
   * - pins over 320 ps at SS
     - 1, 321.6 ps
     - 0
   * - flat hold at FF
     - -1.2 ps
     - +3.8 ps (tile 5 into ``arrive_data[49]``)
   * - flat setup at SS
     - +1.8 ps
     - +1.8 ps
   * - insertion at SS, flat
     - 499.9 to 577.2 ps
     - 499.9 to 577.3 ps
   * - skew, flat
     - 77.3 ps SS, 86.4 ps FF
     - 77.3 ps SS, 86.4 ps FF
   * - top drop at workload current
     - 1.47% VDD, 1.02% VSS
     - 1.47% VDD, 1.02% VSS
   * - drop over both levels at 1.25 times
     - 2.257% VDD, 1.717% VSS
     - 2.257% VDD, 1.717% VSS

Flat timing, the scan shift of all 81 chains (72,998 flops), the reset
simulation, ``check-final`` and the drop maps pass on run 020 and were run
by their make targets, because make stops at the failed sign-off. The
views' difference at the tile crossing (6.6 ps on the worst path) was
measured on that path only; the other crossing paths were not compared one
by one. Pictures: ``pictures/top_final_020.png``, ``pictures/top_ir_vdd_020.png``
and ``pictures/top_ir_vss_020.png``.
