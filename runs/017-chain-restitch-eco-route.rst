017 both levels: tile from the current RTL, top chains by clock leaf
====================================================================

Both levels rebuilt with make and without overrides: the tile from
synthesis on the RTL of 32c9403 (the first tile database built from that
RTL), and the top from its floorplan on the new tile views, with its run 016
synthesis kept because its inputs had not changed. The top's flow differs
from run 016 in its clock script (commit 50cb70d) and both levels' ECO in
the route step (commits 2de1355 and after). Trials on run 016's databases
came first and set those changes.

Hold repair at the cause
------------------------

Run 016 took 7,494 hold buffers after the tree and 5,538 in its first ECO
round. A trace of the tree stage's buffers to their endpoints gave:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold buffers
   * - SI pins (scan links), 4,162 of them in the result stage
     - 5,499
   * - ``gather_data`` inputs into the west-edge registers
     - 1,873
   * - other
     - about 120

No repaired scan link had both flops on one clock leaf. The chains were
stitched by a snake over 16 strips at global placement, so two links in
three crossed one of 415 leaves, and the derated clock paths below the
shared part of the tree made those links fail hold by up to 35 ps. Links on
one leaf had 15 to 30 ps of slack. Of the 5,121 endpoints that the tree
stage repaired, 3,236 already met hold without the 6 ps margin, and 72% of
the first ECO round's endpoints were repaired only for the step from 6 to
15 ps of margin.

Each top chain is now stitched again once the tree stands. It keeps its
strip, and its flops are taken leaf by leaf in the order in which the
leaves first meet the snake, so only links between leaves are exposed::

    scan: chains stitched again by clock leaf, 791 of 12038 links between leaves

The ECO's hold margin is back to 5 ps. The 15 ps of run 016 answered a scan
output that missed by 7.9 ps at SS in run 014 with tile views that had no
wires. With the wires read into the views, that output has +71.5 ps of hold
slack at SS on run 016's database.

Clock tree
----------

On run 016's routed top the taps came out -3 to +30 ps against their trims
after extraction, worst on register-tree nets where one branch buffer drove
the first 120 um of two to six arms (46 fF, up to 148 ps of slew at TT).
The top's arms now have a driver each and a repeater at most every 100 um,
leaf clusters hold 30 sinks within 30 um, and a small tap group joins its
sibling only below 16 sinks. The spine aims at 211 ps after the tile pins,
the middle of the routed tile's flops (189 to 233 ps at SS, run 014 flat
timing), where 216 ps had put the top's flops above the tile's latest.

Trials of the tree stage on run 016's placement (tile views of run 016):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Tile pins (ps)
     - Taps (ps)
     - Hold buffers
     - Setup after repair (ps)
   * - run 016 (125 um, no restitch)
     - 280.5
     - 487.0 to 508.1
     - 7,494
     - -6.6
   * - 60 um arms
     - 359.8
     - 541.8 to 561.9
     - 6,225
     - +13.4
   * - 60 um arms, chains by leaf
     - 359.8
     - as above
     - 1,403
     - +13.4
   * - 100 um arms, chains by leaf, 211 ps
     - 314.9
     - 516.1 to 536.1
     - about 2,100 (repair left -10.3 ps on one link)
     - +11.4

Arms of 60 um put the tile pins 45 ps later than 100 um for no better
balance, too near the 600 ps insertion limit, so 100 um was kept.

ECO route
---------

Run 016's second ECO round was run again from its first round's database up
to its detailed route, and the route alone was repeated at eight threads.
It stopped as before::

    [INFO DRT-0199]   Number of violations = 220.
    [ERROR DRT-1231] Pin u_result_stage.g_port\[0\].arrive_data\[11\]$_DFF_P_/SI does not have access point

Neither that cell nor any cell within 1 um of it had changed in the round,
and its SI net kept its wires. With that net's wires taken off before the
route, the same route ended with 0 violations in 25 minutes. The ECO now
frees the signal nets of the cell named in the stop and routes again, up to
three times, before it falls back to routing every net.

Results
-------

Tile, flow of 2de1355:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Notes
   * - Tree, after repair
     - +16.4
     - 0
     - +2.9
     - 2,136 hold buffers, mean insertion 225.0 ps (placement estimate)
   * - Route, extracted
     - -5.5
     - -24.8
     - -7.6
     - 0 markers, 2,455 s, mean insertion 214.4 ps
   * - ECO, extracted
     - -8.2
     - -35.5
     - +8.0
     - 365 hold buffers, 13 cells resized; 96 markers

The tile's ECO stopped on ``u_input_buffer.storage[7][134]/SE`` (DRT-1231),
a cell whose scan enable and clock nets the round had not changed. Freeing
that pin's net alone gave the same stop at the same pin. Freeing the cell's
signal nets, with or without its clock net, cleared the stop, but the route
then stayed at 96 markers (45 shorts on M2) through its last iterations.
A trial that routed every signal net again at the first stop came to the
same 96 markers, so they come from the round's placement changes and not
from the way the route was restarted. The tile's database of this run
therefore has 96 markers and -8.2 ps setup, and its sign-off was not run.

Top, flow of 2de1355 and 50cb70d, on this run's tile views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Notes
   * - Tree, after repair
     - -2.7
     - -17.1
     - +4.6
     - 2,423 slew buffers on 696 nets, 2,312 hold buffers (run 016: 7,494), mean insertion 514.3 ps; tile pins 315.0 ps, taps 516.2 to 535.4 ps against 526.0 ps
   * - Route, extracted
     - -28.5
     - -874.9
     - -21.0
     - 0 markers, no global-route overflow (M6 22.9%, M7 1.3%), mean insertion 535.0 ps
   * - First ECO
     - not reached
     - not reached
     - not reached
     - 299 slew buffers on 246 nets, 25 cells resized (12 by threshold voltage), 596 hold buffers (run 016: 5,538); 1,678 nets to route; stopped at about 5,000 markers

The routed top's worst setup paths run from ``gather_valid[6]`` into tile 6's
nonzero counter in the gather stage (-28.5 ps). The input delay is 439.5 ps
(375 ps plus 64.5 ps for a mean arrival of 535 ps), the port's wire reaches
its first buffer with 238 ps of slew (78.7 ps of wire), seven cells of
select logic with a fanout of 31 follow, and the counter's clock comes
477.1 ps after the edge, early against the mean::

    439.5 1013.1 v input external delay
    238.2   78.7 1123.8 v place20292/A (BUFx6f_ASAP7_75t_SL)
                1452.4   data arrival time
    477.1 1477.1   clock network delay (propagated)

The top's first ECO round stopped twice on scan-enable pins of cells that
it had not changed, and freeing each cell's signal nets moved the stop
elsewhere::

    [ERROR DRT-1231] Pin u_ptr_arbiter.pending_address\[0\]\[31\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_ptr_arbiter.return_data\[1\]\[58\]$_DFF_P_/SE does not have access point

Its third incremental route went 13,290, 5,464, 5,337 and 5,071 markers
over its first iterations, against 17,062 and 1,414 in run 016's first
round. The markers were mostly shorts (1,655 on M2, 639 on M4 and 360 on
M6) and end-of-line keep-outs on M2. The build was stopped there, so the
top of this run has no ECO database, GDS or sign-off.

A second trial of the same round routed every signal net again at the
first stop (``eco_route_attempts`` 1). That full route went 26,478 markers
after its first iteration and then 4,759 in three iterations running, and
was stopped, where the route stage had ended at 0 on the same guides before
the round. The round's own changes (299 slew buffers, 596 hold buffers and
25 resized cells, legalized with one site of padding) therefore leave the
top unroutable at some places whatever is routed again. Whether those places
lie under the spine's strap via stacks, which are denser since run 016, was
not checked.

What the stops have in common is that every pin named, here and in run
016, is an SI or SE pin of an SDFHx1 scan flop, and that freeing the net
cleared the stop only where the net was small. The markers that remain
after a cleared stop, 96 on the tile and thousands on the top, point to the
route of the nets that the round freed rather than to the stop itself. The
ECO now keeps the last route's markers in its reports, so that the next
round shows where they lie.

Not run in this run: the sign-off of either level, flat timing, the scan
shift of the top's new chains, the drop maps and the final check.

The routed top of this run, before its ECO, is in
``runs/pictures/top_route_017.png``.
