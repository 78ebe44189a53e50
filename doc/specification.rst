Orinoco-spmv specification
==========================

Orinoco-spmv computes y = A x for one block of a CSR matrix at a time, by
merge-path decomposition over eight identical tiles. It is built in ASAP7 and
runs at 1.0 GHz at the SS corner (0.63 V, 100 C). The top level
``orinoco_spmv`` holds a 2,048-entry row-pointer window in four SRAM banks,
a work distributor, a pointer arbiter, a fix-up unit for rows split between
tiles, a register port and a memory self-test. Each tile ``orinoco_tile``
retires up to LANES = 3 nonzeros a cycle, so the block peaks at 24 nonzeros
a cycle. The ports and registers are given in the interface document.

Operation
---------

A block is processed in five phases, which never overlap.

1. Load. Software writes ROWS and FIRST_ROW and then START. The loader is
   armed and takes ceil((R + 1) / 4) pointer beats. Beat k writes window
   words 2k and 2k + 1, which lie in two different banks, so the port takes
   a beat every cycle.
2. Distribute. The distributor computes N = ptr[R] - ptr[0] and the merge
   path length L = R + N. Tile t gets the start diagonal
   d(t) = floor(t L / 8), and d(8) = L.
3. Search. Each tile finds its start split (i, j) by binary search over the
   window. The distributor collects the eight splits, writes each tile its
   end split (the next tile's start split, or (R, N) for tile 7) and sends
   the eight claim records.
4. Stream. Each tile takes its nonzeros from its gather stream and its row
   ends from its pointer FIFO, which the arbiter fills. Finished rows leave
   on the tile's result port. Pieces of rows that cross a tile boundary go
   to the fix-up unit.
5. Fix-up and finish. The fix-up unit adds the pieces of each split row in
   tile order and inserts the sum into the result stream of the tile in
   which the row ends. The block is done once R rows have been transferred
   on the result ports and its eight claims on the claim port. DONE is then
   set, and the next block needs its own START.

Merge path and the split search
-------------------------------

The merge path of a block is the sequence of N nonzeros and R row ends in
which row end k (the end of row k) follows the nonzeros of rows 0 to k. Row
end k therefore stands at path position P(k) = (ptr[k+1] - ptr[0]) + k,
which grows strictly with k. The split at diagonal d is (i, j) with
i = the number of row ends among the first d path positions and j = d - i.
Equivalently, i is the smallest k in [max(0, d - N), min(d, R)] with
k = R or P(k) >= d. The tile finds it by binary search on k, reading entry
k + 1 of the window for each probe. The interval holds at most 2,048 values,
so a search takes at most 11 probes. Tile 0 (d = 0) needs none.

The share of tile t is the path between its start split (i0, j0) and its end
split (i1, j1). It holds the nonzeros j0 to j1 - 1 (counted from ptr[0]) and
the row ends of rows i0 to i1 - 1.

Tile processing order
---------------------

This section fixes how a tile groups its nonzeros and the association of
every addition, so that the result of a row depends only on the matrix and
never on stalls. The reference model implements it literally.

Positions. Let n = j1 - j0. Share position p (0 to n - 1) is the nonzero
j0 + p, and it sits in lane p mod LANES of beat floor(p / LANES). The row
ends of the share stand at positions e(k) = ptr[i0 + 1 + k] - ptr[0] - j0
for k = 0 to K - 1, K = i1 - i0, with 0 <= e(0) <= ... <= e(K-1) <= n.
Row end k closes row i0 + k.

Steps. The tile works through the share in steps, one a cycle when its
inputs are present. It keeps the position p (initially 0) and the index k
of the next row end (initially 0). Let B = min(LANES (floor(p / LANES) + 1), n)
be the end of the beat that holds p, and B = n when p = n.

* Closing step, when k < K and e(k) <= B. The group [p, e(k)) is the last
  segment of row i0 + k, which is then closed. If k + 1 = K or
  e(k + 1) > B, the group [e(k), B) is also taken as the first segment of
  the next row and p becomes B. Otherwise p becomes e(k). Then k grows by 1.
* Continuing step, otherwise (p < n). The group [p, B) is the next segment
  of the open row, and p becomes B.

The share is finished when p = n and k = K. The row then still open is the
tile's carry-out row i1. An empty group is no segment. A closing step with
an empty group and no following group uses no beat, so empty rows take one
cycle each. On rows of at least LANES nonzeros every step takes a full
beat, so the tile retires LANES nonzeros a cycle.

Segment sum. The products are q(p) = a(p) x(p), one FP32 multiply a lane.
A segment's sum is a fixed tree over the lanes of its beat, in which a lane
outside the segment contributes -0.0. Adding -0.0 leaves every value
unchanged under round to nearest even, so the tree equals the same tree
over the segment's own lanes. For LANES = 3 the tree is (q0 + q1) + q2,
for LANES = 4 it is (q0 + q1) + (q2 + q3) and for LANES = 2 it is q0 + q1.

Row piece. The nonempty segments s(0) to s(m) that one tile gives a row are
accumulated in four interleaved slots, because an FP32 add takes several
cycles. Slot u holds S(u) = s(u) + s(u + 4) + s(u + 8) + ..., added left to
right and starting from s(u) itself. A slot with no segment holds -0.0. The
tile's piece of the row is (S(0) + S(1)) + (S(2) + S(3)). A piece with no
segment is empty.

Row result. A tile sends up to two pieces to the fix-up unit:

* the head, the piece of the first row that the tile closes, when d > 0.
  This row is always the head, even when it starts at the tile's start
  split and so lies wholly in the tile.
* the carry-out, the piece of the row i1 that is still open at the end of
  the share, when i1 < R.

Both may be empty. Every other row that the tile closes gives its piece on
the tile's result port, or +0.0 if the piece is empty. The row index on a
result is FIRST_ROW + i modulo 2^32.

Fix-up order. For each tile t that sends a head, of row r = i0(t), the
fix-up unit takes the carry-outs of the tiles s < t whose carry-out row is
r, in increasing s, then the head of t. It skips empty pieces and adds the
rest left to right, starting from the first nonempty piece. The sum, or
+0.0 if every piece is empty, leaves on result port t. Carry-outs whose row
has no head are always empty and are dropped.

Arithmetic
----------

Every multiply and add is IEEE 754 binary32 with these rules.

* A subnormal input is taken as zero of its sign.
* The exact result is rounded to 24 significant bits, to nearest even, with
  an unbounded exponent. If the exact nonzero result is below 2^-126 in
  magnitude, the result is zero of the sign of the exact result instead. The
  test is made before rounding, so 0x3F7FFFFF times 0x00800000, whose exact
  value 2^-126 - 2^-150 rounds to 2^-126 in ordinary binary32 arithmetic
  with subnormals, gives +0.0.
* A rounded result of magnitude 2^128 or more is infinity of its sign.
* The exact sum of two operands of opposite sign and equal magnitude is
  +0.0. The sum of -0.0 and -0.0 is -0.0.
* Every NaN result is 0x7FC00000. A NaN operand gives a NaN, as do
  infinity times zero and the sum of two infinities of opposite sign.

Top-level units
---------------

Gather stage. Each tile's stream enters through west-edge input registers.
``gather_ready[t]`` is a register that is high while the tile has claimed
beats left, its claim has been sent, and the spine holds a credit for the
tile's input buffer. The beats of the four eastern tiles pass one more
register stage in the middle of the spine. The beat count of tile t is
ceil(c / LANES) for its claim of c nonzeros.

Pointer loader. Beat k of a block writes word 2k to bank (2k) mod 4 and word
2k + 1 to bank (2k + 1) mod 4, both at address floor(k / 2). Word w holds
entries 2w and 2w + 1, so bank b, address a holds entries 8a + 2b and
8a + 2b + 1.

Pointer window. Four ``fakeram_256x64`` macros, each behind the wrapper
``sram_256x64``. The macro has a typical view only, with a 227 ps read.

Pointer arbiter. In the search phase each bank serves one probe a cycle,
chosen round-robin over the tiles that have one waiting for that bank. A
probe is registered at the arbiter at edge 1, presented to its bank for edge
2, passed through the bank-select multiplexer into the bank's read register
at edge 3 and registered in the tile at edge 4. In the stream phase, in
cycle c bank b serves tile ((b - floor(c / 2)) mod 4) + 4 (c mod 2). A tile
is served when its next word lies in that bank and it has a pointer credit.
Each tile then gets a word, two row ends, every second cycle.

Distributor. It reads ptr[0] and ptr[R], computes L and the diagonals,
writes each tile's work fields and collects the splits. Once every split is
in, it writes END_ROW and hands the arbiter the tile's pointer run (entries
i0 + 1 to i1) one tile a cycle, then writes END_NNZ one tile a cycle, then
sends the claims in tile order, one a cycle while ``claim_ready`` is high.
The pointer runs start first so that every tile holds row ends before its
first beat arrives, and the tiles start streaming within eight cycles of
each other. A tile may therefore receive pointer words before its END_NNZ
field, and it holds them until its stream starts.

Fix-up unit. One head slot and one carry-out slot a tile, and one FP32
adder. It takes the pieces in the order above as soon as each is present, so
the sum does not depend on the order in which the tiles finish.

Result stage. Per tile, a buffer of RESULT_DEPTH places for the tile's
results, a merge of the fix-up result for that tile, and an east-edge output
register with ``result_valid`` and ``result_ready``.

Register port. A ``reg_clk`` shell captures the request and passes it to the
core as a level through a two-stage synchronizer. The core does the access
once, raises its acknowledge, and keeps it until the synchronized request is
low. The shell raises ``reg_ack`` from the synchronized acknowledge and
lowers it after ``reg_req`` has fallen and the core's acknowledge has fallen.
The request's address and data are held stable in the shell from the
capture until the acknowledge, so the core samples them only as qualified
data.

Memory self-test. March C- on all four banks at once, at speed, through a
multiplexer at the wrapper inputs: up(w0); up(r0, w1); up(r1, w0);
down(r0, w1); down(r1, w0); up(r0), with all-zero and all-one words. Each
bank has a sticky fail bit. The window contents are undefined after the
test, and the next block loads its pointers again.

Resets. ``rst_n`` and ``reg_rst_n`` are each synchronized in their own
domain by two flops. The synchronized core reset is stretched to at least
16 cycles and reaches the tiles through a pipeline of registers. Every
other flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset.

Size and the number of lanes
----------------------------

The number of lanes was set at the first synthesis of the tile. Counts for
LANES 2, 3 and 4 (run 001, with the kit's smallest cells allowed, so below
the flow's own count) were 35,549, 44,140 and 51,222 cells. LANES = 2 comes
nearest the plan's estimate of 24,000 cells, but its peak of 16 nonzeros a
cycle cannot reach the throughput goal of 21.6, which is 90% of
8 min(LANES, 3) at LANES = 3. LANES is therefore 3 and the gather beat is
192 bits. LANES is set once, in the package ``orinoco_pkg``, and the top
and the tiles both read it there, because a hardened tile takes no
parameter from the level above. The flow synthesizes the tile at LANES = 3 to 58,021 cells and
6,847 um^2, and the top's own logic to about 35,000 cells, against the
estimate of 13,000. Most of the difference is storage: the tile holds 7,593
flops, of which 3,584 are buffers sized by the credit round trips across
the spine, and the top holds about 11,700, of which 5,100 are the result
places of the eight ports.

The plan's estimate of the top's own logic is therefore corrected from
13,000 to 25,000 cells: about 13,000 cells of control and arithmetic, as
first estimated, and about 11,700 flops of credit and result storage that
the round trips across the spine need and that the first estimate left
out. The size limit of the top is twice that figure, 50,000 cells, so the
check allows 75,000 with buffers aside. Neither level is padded or cut to
meet its figure.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - Clock
     - Port
     - Mode func
     - Mode shift
     - Relation
   * - clk
     - ``clk``
     - 1.0 ns
     - 10.0 ns
     -
   * - reg_clk
     - ``reg_clk``
     - 4.0 ns
     - 10.0 ns
     - asynchronous to clk

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5%
on-chip variation on cells and nets, and 10% on the SRAM macro, which has a
typical view only. The mode ``func`` holds ``scan_en`` at 0 and ``shift``
holds it at 1.

The ``clk`` pin is at the middle of the north edge. A trunk runs down the
central channel to the spine, and a tree in the spine drives the eight tile
clock pins, each at the middle of its tile's spine edge, and the spine
registers. The insertion delay from the block's ``clk`` pin to any flop of
either level is at most 600 ps at SS, split as at most 330 ps to a tile
clock pin and at most 220 ps inside a tile, with 50 ps kept back. Skew over
all flops of both levels is at most 100 ps, so spine registers are balanced
to the tile flops and not to the tile pins.

The gather engine and the result writer are balanced to the 600 ps
insertion. Core-clock ports are therefore timed as if the outside clock
arrives 600 ps after the edge at the ``clk`` pin at SS, and at the same
ratio as the block's own tree at the other corners (432 ps at FF). With an
outside arrival o and a mean arrival m at the block's registers, the input
maximum is 375 + (o - m) ps and the input minimum is o - m ps where that is
negative, otherwise 0, both against the mean arrival. An output holds its
value until o and reaches the pin 420 ps before the next edge counted from
m. The port delays refer to a register near m (below), and the timer moves
that register's clock by the on-chip variation derates, to its late arrival
r_late in a setup check and to its early arrival r_early in a hold check. The
result writer's clock does not move with it, so the output maximum is
420 + (r_late - m) ps and the output minimum is r_early - o ps where that is
negative. The inputs keep that move, which makes their checks stricter.

The mean arrival m is taken over the clock pins of the top's own registers.
Flops inside the tiles are left out, because the top is timed with each tile
as its Liberty view, and clock gates and SRAM macros do not count as
registers. Each register's arrival is the midpoint of its early and late
propagated arrival of the active ``clk`` edge, with the on-chip variation
derates applied, and m is their mean at the corner of the analysis. The port
delays refer to the clock pin of the register whose arrival is nearest m, so
that they follow the tree when it changes. The same rule holds at SS and at
FF. Flat timing reads the same constraints with the clock cut at the tile
pins while they are read, so both analyses use the same registers. For the
routed top of run 016, m is 497.8 ps at SS and 361.3 ps at FF.

Clock gates are kit ICG cells behind the ``clock_gate`` wrapper, one for
each lane pipeline and each FIFO, with ``scan_en`` on the test enable. A
register whose load follows a core-clock input from outside, such as the
result output register behind ``result_ready``, has no clock gate, because
a gate's clock arrives about 150 ps ahead of its registers and the input's
delay is fixed against the mean arrival.

Tree structure
~~~~~~~~~~~~~~

Both trees use SLVT buffers (BUFx12, BUFx16f and BUFx24), which took about
20 ps off the tile's insertion against LVT, and are sized for M5 wires and
routed on M4 to M6 in the tile and M4 to M7 at the top. The tile's tree is
built by the tool from the ``clk`` pin with sinks clustered 40 to a buffer.

The top's tree is placed by ``flow/orinoco_spmv/clock.tcl``. A trunk runs
from the ``clk`` pin at the middle of the north edge down the central
channel to a root buffer above the bank group, with a repeater at most every
100 um, and every arm that leaves a branch has a driver of its own. From the
root an H-tree runs along the spine: two arms to the west
and east halves, a buffer on the spine centre line under each tile column,
and one BUFx24 for each tile clock pin, 1.5 um inside the spine. The spine
registers hang on a second H-tree of the same shape behind a shared delay
chain, with one tap buffer for each quarter of a column and one for each
group of clock gates. The taps are trimmed in rounds until each arrives
within 20 ps of the tile pins' mean arrival plus 211 ps, the middle of the
tile's flops (189 to 233 ps after its pin at SS, run 014), so that the spine
flops line up with the tile flops and not with the tile pins. Once the tree
stands, each scan chain of the top is stitched again leaf by leaf within its
strip, so that only about one link in fifteen joins flops of two clock
leaves, and those links carry most of the hold buffers. Each clock gate drives a BUFx24 beside it and one BUFx24 for every 32
registers behind it. The SRAM clock pins are connected after the tool has
built the leaf clusters, and hang on the register tree through one BUFx24
between each facing pair of banks. ``reg_clk`` has its own small tree.

Scan
----

Every flop except the synchronizer stages is a scan flop (SDFH, whose only
output is QN, so chains invert). Each tile has eight chains and the top has
sixteen ``clk`` chains and one ``reg_clk`` chain. A chain holds at most 1,000
flops, never mixes clocks and needs no lockup latch. Chains are stitched by
placement. The scan ports are declared in the RTL with the outputs tied low.

Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile core is sized from the synthesized cell area times the growth
measured at the first placement, at 58% utilization: about 6,850 um^2 x
1.071 / 0.58 gives a core of about 158.4 x 79.9 um inside a die of
160.542 x 82.08 um (run 002). Every signal pin is on the south edge, on M3 and M5, with the
gather inputs in the west half, ``clk`` and ``rst_n`` at the middle and the
work, probe, pointer, result, fix-up and scan groups in the east half. The
tile routes signals on M2 to M6. Its grid has M1 and M2 rails, M5 and M6
straps at a 5.4 um pitch with one more strap between each two over the
middle third of the core, where the lanes sit, and M7 straps of 0.544 um at
a 10.8 um pitch that are the tile's supply pins.

Top floorplan
~~~~~~~~~~~~~

The top level ``orinoco_spmv`` is a rectangle of two tile rows with a horizontal
spine between them. The north row holds ``u_tile_0`` to ``u_tile_3`` from west
to east in R0, and the south row ``u_tile_4`` to ``u_tile_7`` mirrored (MX), so
that the pin edge of every tile faces the spine. The spine holds the top's own
logic and the four pointer banks, which sit in one row on its centre line. The
outline is derived from the tile abstract by ``flow/orinoco_spmv/floorplan.tcl``,
which places every macro and pin by query.

Outline
~~~~~~~

The die width is four tiles and three channels, and the height two tiles and the
spine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Size
     - Value
     - Derivation
   * - Tile
     - 160.542 x 82.08 um
     - Abstract of the placed tile
   * - Tile pitch
     - 171.072 um
     - Tile width plus at least 10 um, rounded up to 0.576 um
   * - Channel width
     - 10.530 um
     - Tile pitch less the tile width, within the 12 um limit
   * - Spine height
     - 105.30 um
     - Die width over 2.5 less two tiles, in whole row pairs (390 rows)
   * - Die
     - 673.758 x 269.46 um
     - 3 tile pitches plus one tile, by 2 tiles plus the spine
   * - Aspect ratio
     - 2.50
     -

The figures move with the tile abstract. The tile columns lie on a 0.576 um
grid, a common multiple of the M3, M5 and M7 pitches, so that the pins of every copy stay on the top's
tracks. The tile height must be a whole number of 0.27 um rows, so that the spine
rows line up with both tile rows.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outlines below are those of the frozen RTL, and are meant to join the
limits.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - Level
     - Die
     - Area
     - Derivation
   * - ``orinoco_tile``
     - 160.542 x 82.080 um
     - 13,177 um^2
     - Core 158.382 x 79.920 um (12,658 um^2) inside a 1.08 um margin,
       from 6,850 um^2 of synthesized cells x 1.071 growth / 0.58.
       Routed at 61.6% utilization (run 008).
   * - ``orinoco_spmv``
     - 673.758 x 269.460 um
     - 181,551 um^2
     - Four tiles at a 171.072 um pitch with 10.530 um channels, two tile
       rows and a 105.30 um spine, 2.50:1.

Spine height
~~~~~~~~~~~~

Every horizontal signal of the top runs in the spine, because the tiles own M1 to
M6 and M7 is vertical. The worst cut is just west of the bank group, because the
banks block M1 to M4 over 42 um of the spine height. FinFET gates can't be
rotated, so the banks are placed in R0 and MY only. The signals that cross this
cut are counted from the tile ports and the spine's structure.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - Signals across the cut
     - Count
   * - Gather beats and valids of the four eastern tiles (4 x 193)
     - 772
   * - Gather credits of the eastern tiles
     - 4
   * - Results and valids of the four western tiles (4 x 65)
     - 260
   * - Result credits of the western tiles
     - 4
   * - Pointer writes from the west-edge loader (data, address, valid, odd)
     - 138
   * - Pointer words, word and probe valids of the western tiles (4 x 66)
     - 264
   * - Pointer credits and probes of the western tiles (4 x 13)
     - 52
   * - Work bus of the western tiles (shared field and data, 4 valids)
     - 39
   * - Splits of the western tiles (4 x 13)
     - 52
   * - Claim port
     - 66
   * - Fix-up pieces of the western tiles (4 x 35)
     - 140
   * - Resets of the western tiles and scan enable
     - 5
   * - Total
     - 1,796

The horizontal layers offer 22.2 tracks a micron on M2 (six signal tracks a row),
20.8 on M4 and 14.5 on M6 once the M6 straps are taken off, 57.5 in all. Over the
banks only M6 is open. At 60% track use the cut needs 1,796 / 0.6 = 2,993 tracks,
so 57.5 (H - 42) + 14.5 x 42 >= 2,993, which gives H >= 83.6 um, or 84.24 um in
whole row pairs. M2 is counted because the spine holds few cells.

The outline sets a taller spine. Four tiles and three channels make the die
673.758 um wide, so a 2.5:1 outline needs 269.5 um of height and a spine of
105.30 um, which the floorplan script takes, with the track demand as its
floor. The first global route of the placed top has no overflow, and the
busiest layer at the bank cut is 55% used (run 005).

The bank group is centred on the die. From west to east it holds bank 0 in MY, a
20 um strip, bank 1 in R0, bank 2 in MY abutting bank 1, a second 20 um strip and
bank 3 in R0. The pin edges of each pair face their strip, which holds the
arbiter, the read registers and the hold buffers that the SRAM inputs need. Rows
within 1.08 um of a macro are cut.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - ``gather_*``, ``ptr_*``, ``claim_*``, within the spine band
     - M4, M6
     - 1,748
   * - East
     - ``result_*``, within the spine band
     - M4, M6
     - 528
   * - North
     - ``clk``, ``rst_n``, ``reg_*``, ``scan_*``, over the channels
     - M5, M7
     - 238

The north pins lie over the channels, because the tiles block M5 and M6
elsewhere. The chains of tiles 0, 1, 4 and 5 use the west channel, those of
tiles 2, 3, 6 and 7 the east channel, and the clock, reset, register port and
the top's own chains the central channel. ``clk`` is fixed on M7 at the middle of
the north edge, where the clock trunk starts, and lies wholly inside the die. The channel rows on the north and south edges are removed, because a rail on the die edge loses its vias.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 18 32

   * - Layer
     - Shape
     - Width
     - Pitch per rail
     - Reach
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
     - spine and channel rows
   * - M5
     - straps
     - 0.12 um
     - 5.4 um
     - spine and channels
   * - M5
     - straps
     - 0.504 um
     - 2.7 um
     - over each bank, joined to its M4 supply pins
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
     - spine and channels
   * - M7
     - straps
     - 0.544 um
     - 2.7 um
     - spine and channels
   * - M8
     - straps
     - 2.0 um
     - 6.0 um
     - whole outline, joined to the tiles' M7 supply pins
   * - M9
     - straps
     - 2.0 um
     - 6.0 um
     - whole outline

M8 and M9 carry nothing but power and are covered as densely as the rules allow.
A strap is at most 2 um wide, and long parallel edges on these layers need 1 um of
spacing, so alternating 2 um straps at a 3 um pitch cover a third of each layer
for each rail (33.2% and 32.3% on M8, 33.3% and 32.9% on M9 for VDD and VSS). The
40% per rail that the drop estimate assumed can't be drawn in this PDK. The
M6 to M7 cuts are placed at 0.34 by 0.08 um and the M8 to M9 cuts at 0.114 um,
because the generated arrays break the cut spacing rules. The M9 straps start
with VSS on the west edge. The M8 straps are centred on the die height instead,
because a strap on the south edge joins the M7 pins of the mirrored tiles with
vias whose M7 enclosure ends below the die.

The straps over the banks are wide, because each bank's current runs along
them to the spine's M6 straps. At 0.12 um they gave the largest drop of the top
(10.1 mV at the banks, run 006). The spine's M5 to M7 straps stood at 10.8 um
until run 014, where the single-cut stacks from the rails and the few M6 and M7
straps above each bank gave most of the drop (run 015). M7 carries almost no
signal wire in the spine, so it takes the densest straps.

Bumps
~~~~~

VDD and VSS bumps alternate in one checkerboard array of 50 um pitch, centred on
the outline with every 20 um pad inside it. The 673.8 x 269.5 um outline takes 14
by 5 bumps, 35 for each rail. The feed points for the sign-off lie on the centre
line of every M9 strap of the bump's net under its pad, every 4 um, which gives
585 points for each rail. ``flow/orinoco_spmv/bumps.tcl`` prints them for a
given die size, and the grid-only drop analysis checks that each one lies on a
strap of its own net.

Power and IR budget
-------------------

Static drop is linear in current, so the limit of 3% at 1.25 times the
power-virus current is 2.4% at the workload current. The tile takes 0.6%
(from its M7 supply pins) and the top 1.8% (from the bumps to the tile pins
and the spine cells), both at SS. The grids of both levels are given under
Floorplan. Each rail has a bump every 5,000 um^2, and the spreading
resistance of M8 and M9 between bumps is the largest part of the top's
drop, so those layers carry nothing but power. A grid-only analysis of the
placed top with 250 mW (run 006, an estimate) gives 1.45% on VDD and 1.33%
on VSS against the share of 1.8%.

The power-virus workload runs every tile at full rate on rows of exactly
three nonzeros with random operands, and all four SRAMs read every cycle.
Each SRAM counts 6 mW at full read rate (an estimate). The first estimate
of the block's power is 200 to 250 mW, about 1.4 W/mm^2 on the
673.8 x 269.5 um outline.
