029 Top built again on output delays free of the reference register's move
===========================================================================

Run 028's constraints (62ba839) set every core port delay against the
register that the sign-off picks next to the block's mean clock arrival.
The timer moves that register's clock by the 5% derates, to its early
arrival in a hold check and to its late arrival in a setup check, and an
output's required time moves with it. On run 028's finished top at FF the
reference register (``u_result_stage.g_port[3].g_place[7].word[35]``)
arrives at 346.4 ps early and 395.9 ps late around the 371.1 ps mean, so an
output's hold was checked against 415.3 ps instead of the neighbours'
432 ps plus 8 ps of uncertainty:

.. code-block:: text

   constraints of 62ba839, FF                 timed against the neighbours' edge, FF
   346.40  ...word[35]$_DFF_P_/CLK            432.00  440.00   output external delay
     8.00  354.40   clock uncertainty
    60.85  415.25   output external delay
           415.25   data required time                440.00   data required time
          -421.27   data arrival time                -421.27   data arrival time
             6.02   slack (MET)                       -18.73   slack (VIOLATED)

128 result outputs missed the neighbours' clock at FF, down to -18.7 ps at
``result_data[204]``, while they read +6.0 ps under the constraints. The
same move made the outputs' setup check 35.8 ps lenient at SS. The inputs'
checks move the other way and are stricter than the neighbours need (by
37.4 ps at SS setup and 85.0 ps at FF hold at the worst input).

Fix
---

29e1c79 gives the outputs a maximum of 420 ps plus the reference
register's late move and a minimum of its early arrival less the
neighbours' arrival (at most 0), so that both output checks count from the
``clk`` pin and the mean arrival as the integration notes state. On run
028's finished top the constraints then give:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Move of the reference
     - Input max, min
     - Output max, min
   * - SS
     - 519.6 ps
     - -35.8, +35.8 ps
     - 455.4, 0 ps
     - 455.8, -116.2 ps
   * - FF
     - 371.1 ps
     - -24.7, +24.7 ps
     - 435.9, 0 ps
     - 444.8, -85.6 ps

bbf9eb6 adds the check that was missing: flat timing times every gather,
pointer, claim and result port a second time with delays that count from
the ``clk`` pin (600 ps at SS, 432 ps at FF), and fails when the top's
constraints give a port check more slack than that, or when a port misses
it. On run 028's finished levels:

.. list-table::
   :header-rows: 1

   * - Constraints
     - ``constraint_excess`` SS
     - ``constraint_excess`` FF
     - ``neighbour_output_hold`` FF
   * - release 1.0 (520c893)
     - 37.4 ps (FAIL)
     - 85.1 ps (FAIL)
     - -18.7 ps (FAIL)
   * - 62ba839
     - 37.4 ps (FAIL)
     - 24.2 ps (FAIL)
     - -18.7 ps (FAIL)
   * - 29e1c79
     - 0.0 ps
     - 0.0 ps
     - -18.7 ps (FAIL)

The last column is the layout's own miss, which the constraints now show,
so the top was built again from its floorplan on the corrected constraints.
The tile is unchanged and was not built again.

The top's build
---------------

``make -j3 top-handoff`` at 29e1c79 built the top from synthesis into a
build folder that held run 028's finished tile, and went on at bbf9eb6
(which changes no stage's inputs).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, placement
     - 10.9 min
     -
   * - tree
     - 6.0 min
     - 2,381 slew buffers on 694 nets, 2,947 hold buffers (run 028:
       2,381 and 2,600); setup -6.3 ps, hold +1.4 ps at FF after its
       repair
   * - global route
     - 1.5 min
     - -33.5 ps setup, no overflow (23.8% of the tracks used)
   * - route
     - 38.8 min, 16.0 GB
     - -39.5/-42.0 ps setup (``scan_out[76]``, a chain's last flop in
       the result stage driving 49.8 fF of wire to the north edge at a
       656 ps transition), -21.3/-1,805.2 ps hold at FF, 0 markers, mean
       insertion 528.8 ps at SS
   * - ECO stage
     - 77.5 min, 19.1 GB
     - three incremental rounds, no DRT-1231 (table below)
   * - finish
     - 2.6 min
     -

The tree stage placed 347 hold buffers more than run 028 for 5 more
endpoints; where they sit was not read. The route's worst setup path is a
scan output in the functional mode, a core-clock output whose maximum no
longer gains the reference register's late move (35.8 ps at SS). The ECO
stage's first round took every setup path above +4.9 ps.

.. code-block:: text

   round  slew_buffers  resized_cells  hold_buffers  repeaters  routed_nets        route  markers  setup_wns_slow_ps  hold_wns_fast_ps  slew_repairs_left  minutes
   route             -              -             -          -            -            -        0              -39.5             -21.3                  -        -
       1           142              8          1144         54         2199  incremental        0               +4.9              +1.7                 17     25.1
       2             8              1            21          5           63  incremental        0               +5.7              +5.0                  1     27.5
       3             1              0             0          0            2  incremental        0               +5.7              +5.0                  0     24.9

A picture of the finished top is ``runs/pictures/top_final_029.png``
(upper supply layers hidden).

The own scripts on the finished levels
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - PASS. Setup +5.4 ps at SS (``gather_data[1303]`` into its west
       register), hold +5.0 ps at FF (a west gather register into the
       spine's gather register of the same bit); tile crossings +44.4 ps
       setup and +5.2 ps hold; inside the tiles +6.7 ps and +10.3 ps.
       Against the neighbours' clock the worst port checks are +40.1 ps
       input setup and +54.7 ps output hold at SS, +85.4 ps input hold and
       +8.6 ps output hold at FF, with ``constraint_excess`` 0.0 ps at both
       corners over 4,552 port checks. Insertion 491.3 to 567.3 ps at SS
       (mean 515.4), 346.4 to 419.6 ps at FF; skew 75.9 ps at SS and
       73.2 ps at FF.
   * - scan shift of all 81 chains (``SCAN_STAGE=6_final``)
     - PASS, 72,998 of 72,998 flops
   * - ``make check-final``
     - PASS. SLVT 0.85% (4,523 of 533,212 cells), tile utilization 61.3%,
       channels 10.530 um, aspect 2.500

The top's sign-off
------------------

``make top-signoff`` at bbf9eb6 (112 min) passed 28 checks and failed
``levels``:

.. code-block:: text

   slack setup/func/SS         0.006041 ns, gather_data[1303] to u_gather_stage.west_data[1303]$_DFF_P_/D
   slack hold/func/FF          0.005008 ns, u_gather_stage.west_data[1324]$_DFF_P_/QN to u_ptr_arbiter.return_data[2][39]$_DFF_P_/SI
   slack output_hold/func/FF   0.006262 ns, u_tile_0/scan_out[4] to scan_out[4]
   FAIL  levels       0 of 1 items passed, 0 s
           fail orinoco_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL orinoco_spmv (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The build folder of this run held run 028's finished tile but not the
tile's own sign-off run, which the ``levels`` check reads and from which
the ``power`` check takes each tile's power. The run's power (83.5 mW) and
IR figures therefore leave out the tiles and are not used, and its figures
in ``runs/signoff.csv`` were not kept. Its timing, clock, DRC, LVS and
gate-level results do not depend on that run. With the tile's sign-off run
of run 028 (the same GDS, compared byte for byte) copied into the build
folder, ``signoff run --only levels`` passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 26 s

The top's sign-off was then run again in full at 23363a2 (which changes
no input of it), with the tile's run in place, and passed in 103 min:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2473 s
           note: each orinoco_tile counts with the 27.41 mW of its own run
   PASS  ir           2 of 2 items passed, 3341 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS orinoco_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its timing figures equal the first run's. Power is 302.7 mW, and the
static drop at the workload current is 1.347% on VDD and 1.125% on VSS
against the top's 1.8% share. ``make ir-maps`` on this run and the tile's
run 028 gives, at 1.25 times the virus current, 2.107% on VDD (top
1.684% in the spine beside ``g_bank[2]``, tile 0.423%) and 1.845% on VSS
(top 1.407% beside ``g_bank[3]``, tile 0.438%), against 3%. The maps are
``runs/pictures/top_ir_vdd_029.png`` and ``runs/pictures/top_ir_vss_029.png``.
The run's figures are in ``runs/signoff.csv``.

View accuracy
-------------

``make view-compare`` read the present views of both finished levels for
the first time, and failed its 5 ps limit:

.. list-table::
   :header-rows: 1

   * - Check
     - View minus flat
     - Points over 5 ps
   * - tile pins, SS setup
     - +16.0 ps at ``u_tile_7/rowptr_data[8]``, none within 20 ps of a miss
     - 118 inputs
   * - tile pins, FF hold
     - +2.4 ps
     - 0
   * - top ports, SS setup
     - +534.6 ps at ``rst_n``, +55.3 ps at ``reg_rst_n``
     - 2
   * - top ports, FF hold
     - +12.6 ps at ``gather_data[766]``; +10.9 ps at ``gather_data[1402]``
       (18.9 ps flat)
     - 384 inputs (366 gather, 16 ``ptr_data``, 2 ``result_ready``)

The resets carry a ``set_max_delay`` without clock latency that a view
cannot hold (run 026). The cause of the top's gather-input hold difference
was not read. ``signoff/pending`` lists these figures.
