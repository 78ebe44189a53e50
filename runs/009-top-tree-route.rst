009 top level: clock tree and routing
=====================================

Level ``orinoco_spmv``, flow of commit da6e5e8 with the RTL of ab0be5a (the
result stage's output register behind a prepared multiplexer), started with
``make top-views`` on the tile views of run 008. The later RTL commits
change simulation-only code and give the same function; make would
resynthesize the top from them.

The first tree stage, run on a placed top with tile views from an earlier
tile, showed the result output registers as the worst paths: their clock
gates' enables followed ``result_ready``, and a gate's clock arrives about
150 ps ahead of its registers (-62.4 ps at SS). The RTL then dropped that
gate (commit 4815221) and, when a second trial still missed by 52 ps, made
``result_ready`` only select between two prepared words (ab0be5a).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
     - Note
   * - Placement
     - +5.1
     - 0
     - not run
     - 51,481
     - growth 1.33 over the synthesized 6,424 um^2 (the spine holds the
       port buffers and repair of the tile boundary)
   * - Tree, before repair
     - -120.6
     - -60,802
     - not run
     - 52,817
     -
   * - Tree, after repair
     - -71.8
     - -12,529
     - +3.0
     - 60,666
     - 7,793 hold buffers; SLVT 2.0%
   * - Global route
     - see below
     -
     -
     - 60,666
     - no overflow; M2 36.7%, M4 38.2%, M6 29.8%

Clock tree (SS, no derates, from the stage log): the eight tile clock pins
at 278.0 to 280.2 ps, the spine flops at 480.3 to 510.0 ps against a target
of 495.1 ps (tile pins plus the tile's 216 ps mean insertion). With the
tile's own 190 to 260 ps, the tile flops lie at about 468 to 540 ps, so the
estimated insertion over both levels is at most about 540 ps and the skew
about 72 ps. These are estimates from the two levels' own reports; flat
timing over both levels has not been run on this top.

Every setup miss after the tree is a path from ``result_ready[t]`` to the
output register of port t. The input arrives 375 ps after the outside
clock, which is 600 ps after the ``clk`` pin, and the capturing flops are
clocked at about 480 ps less 5% OCV, which leaves about 400 ps from the pin
to the flop. The select fans out to 64 flops through about 220 ps of
buffers that the repair strung along the east edge, after about 130 ps of
wire from the pin::

    result_ready[2] (in)                         1048.2
    place20338/Y (BUFx24_ASAP7_75t_SL)           1123.6
    _49902_/Y (AO21x2_ASAP7_75t_SL)              1225.8
    clone22262/Y (BUFx12f_ASAP7_75t_SL)          1446.1
    result_data[142]$_DFFE_PP_/D                 1475.0
    slack (VIOLATED)                              -71.8

Synthesis does not see that ``result_ready`` arrives late, so it merged the
select into the word logic instead of keeping one multiplexer at each flop.
The next step is a select that the flow keeps as the last gate before each
output flop, with those flops placed at the east pins.

The route stage's global-route report read the port delays before the
clock nets had any parasitics, which put the mean arrival at about 300 ps
instead of 480 ps and the same paths at -271.6 ps. The stage now reads the
constraints again after each parasitic update (commit fdb225a); the
figures above come from the tree stage, which already did.

Routing
-------

Through make, the detailed route fell from 21,899 markers after its first
iteration to 668 after its 16th and then stopped falling (669, 668), at
about 2.5 minutes an iteration with most markers on M4 to M6 (end-of-line
keep-out, shorts and cut spacing). That run was stopped. The stage was then
run again by hand from the same tree database with ``ROUTE_END_ITERATION=6``
so that the top could go on to the later stages. It took 2,671 s and 14.3 GB
and saved a database with 1,327 router markers::

    stage 5_route
    setup_wns_ps -201.8
    setup_tns_ps -176231.7
    hold_wns_fast_ps -69.2
    hold_tns_fast_ps -18479.4
    insertion_mean_slow_ps 324.0
    drc_violations 1327

On the extracted wires the worst setup paths start at ``claim_ready`` and
the worst hold paths end at the SRAM inputs (``u_ptr_arbiter.write_data``
to ``g_bank[1].u_sram.u_macro``, -69.2 ps at FF). The extracted clock
latency at the tile pins reads 130.4 ps against 278 to 280 ps after the
tree, so the extracted clock nets of the top, and the mean arrival that the
port delays follow, need to be checked before any of these figures is
trusted; that was not done in this pass.

Not run on the top: the ECO stage, fill and GDS, the views, its sign-off,
flat timing over both levels, its scan simulation on a routed netlist and
its drop map. The router's markers were not located.
