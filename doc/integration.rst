Integration
===========

The accelerator places sixteen copies of ``orinoco_spmv``, one for each
memory channel group. Each copy is a hard macro of 673.758 x 269.460 um
(2.50:1). Eight copies of the tile ``orinoco_tile`` lie in two rows, and a
horizontal spine between them holds the top's logic and the four
``fakeram_256x64`` banks of the row-pointer window. The block routes signals
on M1 to M7 and its supply on M8 and M9. Its abstract blocks each of these
layers over the whole outline, so chip-level wires reach the block only at
its signal pins and its M9 supply straps. The ports and their protocols are
given in the interface document, and the floorplan and clocking in the
specification.

Pins
----

Each signal group sits on the edge where its data enters or leaves the
spine. Positions are in um from the south-west corner of the block. The
spine band runs from y = 83.08 to 186.38 um, 1 um inside the spine. The
north pins lie over the channels between tile columns, because the tiles
block M5 and M6 elsewhere.

======  ==========================================  ======  =====  ===============================
Edge    Ports                                       Layers  Pins   Place
======  ==========================================  ======  =====  ===============================
West    ``gather_*``, ``ptr_*``, ``claim_*``        M4, M6  1,748  spine band
East    ``result_*``                                M4, M6  528    spine band, one eighth for each
                                                                   port, port 0 at the north end
North   ``clk``                                     M7      1      middle of the edge, fixed
North   ``rst_n``, ``reg_*`` (``reg_clk`` and       M5, M7  109    central channel,
        ``reg_rst_n`` included), ``scan_en``,                      x = 332.114 to 341.644
        scan chains 64 to 80
North   scan chains of tiles 0, 1, 4 and 5          M5, M7  64     west channel,
                                                                   x = 161.042 to 170.572
North   scan chains of tiles 2, 3, 6 and 7          M5, M7  64     east channel,
                                                                   x = 503.186 to 512.716
======  ==========================================  ======  =====  ===============================

Each pin keeps one free track beside it. The pins of one result port stay
together, with ``result_valid`` and ``result_ready`` in the middle of its 64
data pins. The west pins fill 94% of their slots (run 011). Their order is
left to the pin placer and is read from the LEF.

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz in the functional mode and clocks all ports except
the register port and scan chain 80. ``reg_clk`` clocks those at 250 MHz,
asynchronous to ``clk``. Both clocks run at 100 MHz in the shift mode. The
``clk`` tree runs from the pin down the central channel to an H-tree in the
spine. Over both levels its insertion at SS is 505.9 ps at the earliest
flop, 531.8 ps on average and 583.3 ps at the latest, with 77.4 ps of skew
at SS and 60.8 ps at FF (run 022, flat timing). The limits are 600 ps and
100 ps.

The gather engine and the result writer are balanced to the insertion
limit. Their registers must see each ``clk`` edge 600 ps after it reaches
the block's ``clk`` pin at SS, 498 ps after it at TT and 432 ps after it at
FF. The FF value is 600 ps at the ratio between the corners of the block's
own tree, whose mean arrival is 534.1 ps at SS and 384.6 ps at FF (0.72,
run 022), so a tree built in this kit like the block's meets it. The TT
value (0.83) assumes the same share of wire delay and is an estimate.

Port delays are set against the mean clock arrival at the block's
registers. The constraints (``constraints/orinoco_spmv.sdc``) read the mode
from ``SIGNOFF_MODE`` (``func`` or ``shift``) and, in a session of one
corner, the corner from ``SIGNOFF_ROLE``.

=======  ==========================================  ===========================  ===============================
Mode     Ports                                       Input delay, max and min     Output delay, max and min
=======  ==========================================  ===========================  ===============================
func     ``clk`` ports (``scan_en`` and chains       375 ps plus the offset,      420 ps plus the late move,
         0 to 79 included)                           the offset                   the early move less the offset
func     ``reg_*`` and chain 80                      2 ns, 0                      2 ns, 0
shift    all ports, against their clock              3 ns, 0                      3 ns, 0
=======  ==========================================  ===========================  ===============================

The offset is the neighbours' clock arrival in that corner less the block's
mean arrival. The input maximum is at least 375 ps, and both minimums are
at most 0. A gather-engine input therefore has 375 ps from the edge at the
gather engine's registers to the block's pin in each corner, and may change
from that edge on.

The delays refer to the register whose arrival is nearest the mean (the
reference register), and the timer moves that register's clock by the
on-chip variation derates, later in a setup check and earlier in a hold
check. At an input this makes both checks stricter and is kept. At an
output it would move the required time with the block's own tree, which the
result writer does not share, so the output delays take the move out again.
The late move is the reference register's late arrival less the mean
arrival, and the early move its early arrival less the mean arrival. An
output therefore holds its value until the edge reaches the result writer,
and reaches the pin 420 ps before the next edge counted from the block's
mean arrival.

On the finished top of run 029 the mean arrival is 528.1 ps at SS and
378.6 ps at FF, and the reference register moves by 34.1 ps at SS and
26.0 ps at FF. The input maximum is 446.9 ps at SS, the output maximum
454.1 ps, and the output minimum -106.0 ps. At FF the mean arrival is
earlier than the neighbours' 432 ps, so the input minimum stays 0, the
input maximum is 428.4 ps, and the output minimum is -79.4 ps. The plain
constraint files of the hand-off give these values for each mode and
corner. Before the clock tree is built, the constraints
take the planned mean arrival of 550 ps at SS, scaled the same way, and no
move. The resets are asynchronous and are bounded to 1 ns into their
synchronizers, with no hold check.

Operation and resets
--------------------

In normal operation software writes ROWS, FIRST_ROW and then START on the
register port. The block raises ``ptr_ready`` and takes the row pointers,
sends eight claim records, and raises ``gather_ready[t]`` while tile t
still has claimed beats to receive. Results leave on the eight result
ports, and STATUS shows DONE once the block is done (specification, section
Operation). The register map and the outcome of requests that meet (START
during a block, BIST_START while busy, and the rest) are given in the
interface document, sections Register port and Meeting requests.

Both resets are asynchronous and active low, and each is synchronized by
two flops in its own domain. At power-up both are held low for at least
the minimums given in the interface document, section Resets, and may be
released in either order. A register access may start in the first
``reg_clk`` cycle after ``reg_rst_n`` rises. The register shell stays in
reset for the next two rising ``reg_clk`` edges while the release passes
its synchronizer, and the bound on ``reg_ack`` counts from the second of
them (interface document, section Register port). If the core is still
in reset, the access is held and completes after the core reset ends.

A core reset (``rst_n``) alone clears the ``clk``-domain registers of the
block, including the tiles, the shadow and block registers and STATUS. A
block in progress is abandoned with its claims, results and loader state.
The edge from which the ready and valid outputs are low, and their release,
are given in the interface document, section Resets. The register handshake
is not broken by a core reset.

The gather engine must abandon a pointer load that a core reset
interrupts. It lowers ``ptr_valid`` and ``gather_valid`` no later than the
first cycle after ``rst_n`` rises, drops the claims of the aborted block,
and starts the next load from beat 0 after the next START. A beat still
offered from the aborted load would be taken as beat 0 of the next block.
ROWS and FIRST_ROW must be written again before that START.

A register-port reset (``reg_rst_n``) alone returns the register shell to
idle with ``reg_ack`` low and keeps the core registers. The shell takes
the next request only after the core has dropped its acknowledge. A write
in flight when ``reg_rst_n`` falls may or may not take effect.

Supply and IR drop
------------------

VDD and VSS bumps alternate in one checkerboard array of 50 um pitch,
centred on the outline, each landing on an M9 pad 20 um across. The outline
takes 14 by 5 bumps, 35 for each rail, and the south-west bump, at
(11.879, 34.730) um, is VDD. The M9 straps are 2 um wide at a 6 um pitch
for each rail, with VSS on the west edge. The sign-off feeds each rail on
the centre line of its M9 straps under each pad, at points 4 um apart (585
for VDD and 575 for VSS in run 022). The drop in the bumps and above them
is not part of the figures below. ``flow/orinoco_spmv/bumps.tcl`` prints
these points for a given outline.

Each rail carries the block's power over the supply voltage. In run 022 the
sign-off's power over the stream phase of the power-virus workload at SS is
300.0 mW, of which 254.8 mW are the macros (the eight tiles, each at the
27.4 mW of the tile's own sign-off, and the four SRAMs). At 0.63 V that is 476 mA on
each rail, 595 mA at 1.25 times the virus current, or about 13.6 mA and
17.0 mA for each of the 35 bumps of a rail if they share it evenly. These
figures are estimates, because they rest on the tile's view and on the
SRAM's 6 mW.

Static drop is linear in current. The limit of 3% at 1.25 times the
power-virus current is therefore 2.4% at the workload current. It is shared
between the levels at SS.

================  ===============================================  ================  ============
Level             Drop measured from                               Workload current  1.25 times
================  ===============================================  ================  ============
``orinoco_tile``  its M7 supply pins to its cells                  0.6%              0.75%
``orinoco_spmv``  the bumps to the tile pins and the spine cells   1.8%              2.25%
Both levels       the bumps to any cell                            2.4%              3%
================  ===============================================  ================  ============

The drops add. A cell in a tile sees the top's drop at that tile's M7 pins
plus the tile's drop from those pins. The combined figure adds the worst
drop of each level, which may lie at different places, so it bounds the
drop at any one cell from above. The measured drops, their places and the
changes made for them are kept in the runs record IR hot spots.

Scan and memory test
--------------------

The block has 81 scan chains. In the shift mode ``scan_en`` is 1 and both
clocks run at 100 MHz. All flops except the synchronizer stages are scan
flops with only an inverting output (SDFH), so the chains invert. The clock
gates take ``scan_en`` on their test enable.

=========  ===================================  ===========  ================
Chains     Contents                             Clock        Flops (run 022)
=========  ===================================  ===========  ================
0 to 63    chain c of tile t is chain 8t + c    ``clk``      952 or 953
64 to 79   the top's ``clk`` flops              ``clk``      747 or 748
80         the register shell                   ``reg_clk``  78
=========  ===================================  ===========  ================

No chain mixes clocks, and no lockup latch is needed. The shift of all 81
chains passes on the finished netlists of both levels (run 022).

The memory test runs March C- on all four banks at once, at speed. It is
started by a write of BIST_START, which is refused while the loader is
armed, a block is active or a test is running. STATUS shows BIST_BUSY
while the test runs and BIST_DONE when it has finished, and its BIST_FAIL
field holds one bit for each bank. ``ptr_ready`` is low during the test.
The window contents are undefined afterwards, and the next block loads its
pointers as usual. The length of the test and the fields are given in the
interface document, section Register port.

Views
-----

``make handoff`` builds both levels and gathers, for each, under
``build/handoff/<level>/`` the GDS, the abstract LEF, Liberty timing
models at SS, TT and FF, the gate-level netlist, its SPEF and the
constraints file. The top's GDS holds the tile's layout in all eight
places. The top's netlist and SPEF stop at the eight tile instances
(``u_tile_0`` to ``u_tile_7``), and the tile's own netlist, SPEF and
Liberty files describe each of them. Flat timing reads both netlists with
the tile's SPEF once for each copy.

Each Liberty file is written in a session that loads only its corner,
because with several corners loaded the models all took the slow
clock-to-output. The session reads the level's SPEF and the functional
mode of the constraints without ``set_driving_cell`` and ``set_load``. The
LEF comes from the SS session. The constraints take the mean clock arrival
from procedures of the installed sign-off command (README, section Using
the repository). Shift-mode timing is done on the netlist, its SPEF and the
constraints with ``SIGNOFF_MODE`` set to ``shift``.

Timing views
------------

The timing model as the timer writes it read up to 45 ps more slack than
the layout at the tile's pins (run 023). Each view is therefore written to
read no more slack than its layout at any pin:

* Transitions. The model's setup and hold constraints are scalars for one
  transition at each pin. A slower data input makes the setup constraint
  larger and the hold constraint smaller, and a slower clock does the
  reverse. Setup constraints are written with the largest data and the
  smallest clock transition, and hold constraints the other way round. The
  tile takes the smallest and largest transition that the top gives each
  pin over the eight copies, at each corner
  (``flow/orinoco_tile/view_transitions.tcl``). The top takes those that
  its driving cell, BUFx4_ASAP7_75t_R, gives its inputs.
* Derates. The model carries no on-chip variation. The timer derates a
  model's delay arcs like any cell's, but not its constraints. Each
  constraint therefore holds a margin, the slack that the constraints'
  derates take from the pin's worst path (13.4 to 18.7 ps at SS and 8.6 to
  11.9 ps at FF on the tile's route stage).
* Outputs. The model's output delays fell up to 20 ps short of the
  layout's at SS, and its output transitions up to 81 ps. They are replaced
  by the layout's arrival with the derates at each load of the table,
  divided by the derate that the level above applies (1.05 at SS and TT,
  0.95 at FF), and by the layout's transitions. Output pins carry no
  capacitance, because the tables already hold the block's wire.

An output arc serves both analyses of its corner. The SS and TT views bound
setup at the outputs and the FF view bounds hold. At the inputs every view
bounds both. Each Liberty file opens with a comment that names its source
database, each pin's transitions and the margins.

``make tile-view-transitions`` writes the tile's transitions from a top
database, and ``make tile-view-transitions-check`` fails where that top
gives a tile pin a transition outside them. The present file was written
from a top placed on earlier tile views, with parasitics estimated from
placement, and must be written again from the routed top. ``make
tile-views-check`` and ``make top-views-check`` time each view in a wrapper
against its netlist and SPEF at both ends of each pin's bounds, and fail
above 0.5 ps. On the tile's route stage (before its ECO rounds), view minus
layout in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at SS
     - Hold at FF
     - Hold at SS
     - Setup at FF
   * - inputs, model as written by the timer
     - +14.4 to +58.4
     - -22.9 to +9.7
     - not read
     - not read
   * - inputs, present views
     - -38.1 to 0.0
     - -27.0 to 0.0
     - -34.1 to 0.0
     - -30.0 to 0.0
   * - outputs, model as written by the timer
     - +5.0 to +6.9
     - +2.2 to +8.8
     - not read
     - not read
   * - outputs, present views
     - -0.1 to +0.1
     - -0.1 to 0.0
     - +9.0 to +20.8 (not bounded)
     - +6.0 to +12.9 (not bounded)

Negative figures are pessimism. They are largest at the tile copies whose
transitions lie at the far end of the eight copies' range.

``make view-compare`` compares the views with the layout in place: the
top with the tiles flat against the top on the tile's view at every tile
pin, and the top with the tiles flat against a wrapper of the top's view at
every port of the top, by a path search for each point, at SS setup and FF
hold, with a limit of 5 ps. ``make signoff`` ends with it. The top's ECO
rounds still repair hold at the registers fed by the tiles with 5 ps more
uncertainty than the constraints give, which the views of run 020 needed.

A chip-level check on the top's views keeps a margin of 12.6 ps for hold
at FF and 1.4 ps for setup at SS. These are the most by which the top's
view read more slack than flat timing at any port other than the resets,
in ``make view-compare`` on the finished top of run 029 (commit bbf9eb6).
The hold figure is at the gather inputs (``gather_data[766]``). The other
inputs read up to 9.2 ps more hold slack on the view (``ptr_data``), and
the outputs up to 1.9 ps. The margins hold for drivers that give the
top's inputs the transitions of BUFx4_ASAP7_75t_R that the views were
written with. A slower driver costs setup, about a quarter of the extra
transition (13 ps for 50 ps, run 023), and a faster one costs hold alike.
Hold at SS and TT and setup at FF read more slack at the outputs than the
layout has, up to 21 ps on the tile's route stage, so a check of those
keeps that margin or takes hold from the FF view. The resets are bounded
by ``set_max_delay`` without the clock latency in the constraints, which
the model cannot carry, so a chip-level check sets that bound on ``rst_n``
and ``reg_rst_n`` itself.

These figures are estimates:

* timing through the SRAM, whose macro has a typical view only (227 ps
  read), taken at all corners with a 10% derate
* the SRAM's power of 6 mW at full read rate
* the top's timing, power and drop, which rest on the tile's abstract and
  Liberty view (flat timing over both netlists is the check without that
  abstraction)
* the grid analyses of runs 006, 015 and 016

Known misses
------------

Both levels pass their sign-off on the databases of release 1.0, rebuilt
from a clean checkout (run 022, commit 7ac712a). Skew over both levels is
77.4 ps at SS and 60.8 ps at FF against the 100 ps limit. The tile's
Liberty view of that release reads more slack than flat timing at the tile
pins (run 023). The present views miss the 5 ps limit of ``make
view-compare`` on the finished levels of runs 028 and 029, and
``signoff/pending`` lists the miss. The README, section What is closed and
what is open, gives its figures and keeps the current list.
