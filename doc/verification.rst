Verification
============

The design is checked against a bit-exact reference model in Python
(``model/``). The model also writes the test cases that the testbench reads,
so every expected result, claim and port assignment comes from the model and
the testbench only replays and compares.

Case files
----------

A case is a text file for ``$readmemh`` with one 32-bit hexadecimal word a
line, in ``tests/cases/NAME.hex``. The generator ``model/gen_cases.py``
writes every case from fixed seeds, and the committed files are its output.
The first line of each file is a comment that names the command and the
LANES for which the case was written.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Words
     - Contents
   * - 1
     - Number of blocks
   * - then, for each block:
     -
   * - 1
     - R
   * - 1
     - FIRST_ROW
   * - R + 1
     - ptr[0] to ptr[R]
   * - 1
     - N
   * - 2 N
     - Nonzero j (counted from ptr[0]): matrix value, then x element
   * - 16
     - Claim of tile t for t = 0 to 7: first global nonzero index, count
   * - 2 R
     - Row i for i = 0 to R - 1: result port (tile), FP32 result bits

Reference model
---------------

The model ``model/orinoco_model.py`` is plain Python 3.11 with no other
package. It implements the sections Arithmetic, Merge path and the split
search, and Tile processing order of the specification literally, and the
distributor and fix-up unit as given under Top-level units. Every multiply
and add is computed exactly on integers and then flushed or rounded, so the
model needs no host floating point.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Function
     - Result
   * - ``fp32_mul(a, b)``, ``fp32_add(a, b)``
     - FP32 product or sum of two 32-bit words, as a 32-bit word
   * - ``check_block(block)``
     - Raises ``ValueError`` when R is above 2,047, ptr decreases, N is not
       below 2^29, a word does not fit in 32 bits or the operand count is
       not N
   * - ``start_split(ptr, d)``
     - Start split (i, j) of diagonal d and the window entries probed
   * - ``distribute(ptr)``
     - L, the nine diagonals, start and end splits, probes and claims
   * - ``run_tile(...)``
     - Step count, segments, the rows that the tile finishes itself, head
       and carry-out
   * - ``run_block(block, lanes)``
     - All of the above for the eight tiles, the fix-up sums, and per row
       the result port and FP32 bits
   * - ``read_case(path)``
     - The blocks, claims and results of a case file

LANES is an argument of ``run_block`` and may be 2, 3 or 4. The lane tree
changes with LANES, so a case is valid only for the LANES that its first
line names. The committed cases are written for LANES = 3, except
``lanes2`` and ``lanes2_random``, which the generator always writes for
LANES = 2.
The search halves its interval at the lower midpoint. The specification
does not fix the midpoint, so only the split and the limit of 11 probes are
binding and the probe list is for information. The step count of a tile is
a lower bound on its stream cycles, and the largest over the eight tiles is
the model's estimate of the stream phase.

Note that with an unbounded exponent the exact product 0x3F7FFFFF times
0x00800000 (2^-126 - 2^-150) already fits in 24 bits, so it is zero whether
the flush test comes before or after rounding. The pair 0x1FC00003 times
0x202AAAA8 (exact value 2^-126 (1 - 2^-44)) rounds up to 2^-126, so it is
the case that tells the two orders apart. Both pairs are in the unit table
and in the ``fp_special`` case.

Cases are written by ``python3 model/gen_cases.py``, which rewrites
``tests/cases`` (``--out DIR`` writes elsewhere, ``--lanes`` selects another
LANES). Each case has its own fixed seed, so the files are identical on
every run. Except in ``fp_special`` and ``wide``, random operands are
normal numbers with a random sign and mantissa and a binary exponent from
-17 to 17, so no product or sum overflows or underflows. The generator
prints R, N, the estimated stream cycles and the nonzeros per cycle of
every block.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Case
     - Blocks
     - Purpose
   * - ``workload``
     - 1
     - Power-virus block. R = 2,047, every row three nonzeros, ptr[0] and
       FIRST_ROW nonzero. The model gives 257 stream cycles, 23.9 nonzeros
       a cycle.
   * - ``random``
     - 6
     - Random matrices with R from 20 to 300, rows of 0 to 40 nonzeros and
       a few of 60 to 160 that span tiles, random ptr[0] and FIRST_ROW
   * - ``random_long``
     - 3
     - Short rows around rows of 300 to 900 nonzeros, each spread over four
       to six tiles, for the fix-up order
   * - ``edges``
     - 9
     - In this order R = 0, R = 1, R = 5 with N = 0, L = 5 (below eight),
       one row of 200 over all tiles, shares that start and end between
       empty rows, shares that end exactly on a row end, rows 3, 0, 7, 1, 4,
       and a block whose row indices wrap past 0xFFFFFFFF and whose ptr[R]
       is 0xFFFFFFFF
   * - ``b2b``
     - 4
     - Blocks of R = 5, 300, 1 and 64 back to back
   * - ``fp_special``
     - 2
     - Directed rows of one or two products (signed zeros, subnormal
       inputs, overflow, infinity times zero, NaN operands, infinity minus
       infinity, exact cancellation, ties to even, both flush pairs), then
       random rows in which 30% of the operands are special values and the
       rest are normal numbers of any exponent
   * - ``reset``
     - 2
     - R = 400 with mixed row lengths for reset tests, then R = 150
   * - ``wide``
     - 2
     - R = 2,047 twice, mostly rows of one nonzero among rows of up to nine
       (the second block also has 1% rows of 30 to 120), with operands over
       the whole exponent range as described below
   * - ``lanes2``
     - 2
     - For LANES = 2. R = 48 with one nonzero a row, then R = 42 with rows
       of 0 to 7 nonzeros. Nonzero k has the matrix value k + 1 and x = 1.0,
       so every product is exact and a wrong lane or beat shows as a wrong
       small integer. Tile 0 of the first block claims nonzeros 0 to 5 and
       takes the beats (1.0, 2.0), (3.0, 4.0) and (5.0, 6.0).
   * - ``lanes2_random``
     - 5
     - For LANES = 2. R = 120, 40, 300, 7 and 200, rows of 0 to 24
       nonzeros and 4% of 40 to 250 that span tiles

The case ``wide`` checks the multiply lanes one by one and is built for
LANES = 3. The generator draws the row lengths first and runs the
distribution, so it knows the tile and lane of every nonzero. A row of one
nonzero gives its product unchanged as the result. Through such rows the
generator puts the following products into every lane of every tile, and
it stops without writing the case if one is missing:

* every matrix value exponent and every x exponent that is one bit away
  from 0x00 or 0xFF (0x01 to 0x80 and 0x7F to 0xFE), with a zero and with a
  nonzero mantissa, in a product that is a normal number;
* exact ties (the guard bit set and every bit below it clear), with an even
  and with an odd last bit, for a significand product below 2 and one of 2
  or more;
* the biased exponent sums (less 127) -1, 0, 1, 253, 254 and 255, each for
  a significand product below 2 and one of 2 or more;
* significand products that round up to 2, at an exponent sum of 0 (the
  product is flushed), 254 (it overflows) and one in between.

The other rows draw a target exponent and keep every product within a few
binades of it, so that no product is lost in the row sum. The free operand
of each pair takes any exponent (30% of them from the list above) and the
other operand makes up the target. Half of the mantissas are full and half
have a random number of trailing zeros, which gives exact products and
ties. Of the operands, 3% are zeros or subnormals. A target outside the
normal range gives 4% of the rows flushed or overflowing products, and in
3% of the rows one matrix value is replaced by a special value of the
``fp_special`` case (a signed zero, subnormal, infinity, NaN or limit).

The tests in ``tests/test_model.py`` (``python3 -m pytest -q
tests/test_model.py``) check the arithmetic against a table of hand-worked
results and against binary64 on random normal operands, the split against
a brute-force walk of the merge path, every row against a direct sum of its
pieces per tile built from the path alone, the block with rows 3, 0, 7, 1, 4
split by split, that the ``wide`` check refuses a block that lacks its
products, the rows 1.0 to 6.0 of tile 0 in the first ``lanes2`` block, and
that the committed cases equal a fresh run of the generator. A missing or
malformed case file fails the run.

Testbench
---------

The testbench ``tb/orinoco_spmv_tb.sv`` holds one ``orinoco_spmv`` as
``dut`` and plays the chip around it: the software on the register port,
the gather engine with its pointer loader and claim sink, and the result
writer. Every expected claim, result port and sum is read from the case
file, and nothing is derived from the RTL. A run is chosen with ``+test``
and ``+case``. ``+seed`` sets the random traffic and ``+period_ns`` the
``clk`` period (1.0 ns by default). ``reg_clk`` runs at 4.0 ns and starts
0.37 ns after time zero, so its edges never meet those of ``clk``.

The testbench parameter LANES (3 by default) sets the width of the gather
port, the beat count of each claim and the ID value that the testbench
expects. The design takes its LANES from the package ``orinoco_pkg``, so
the two must agree, and the ID check fails where they don't. Sign-off
builds the testbench at its default.

The testbench drives its inputs a fifth of a period after the rising edge
and samples the outputs at the falling edge, where every registered output
has settled. The transfers of the next rising edge are decided there. This
keeps it free of races with the RTL and with netlists that have no delays.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Results
     - Every row of the block arrives exactly once, on the port that the
       case gives, with row index FIRST_ROW + i modulo 2^32 and the sum bit
       for bit. On port t the rows arrive in ascending order, except the
       lowest row of a port t > 0, which the fix-up unit may send at any
       point.
   * - Claims
     - Eight claims per block in tile order, each with the tile number,
       first index and count of the case.
   * - Ready and valid
     - ``ptr_ready`` is high only while beats of an accepted START are due,
       ``claim_valid`` only between the last pointer beat and the eighth
       claim, ``gather_ready[t]`` only while tile t has claimed beats not
       yet taken, and ``result_valid`` only while rows of the block are
       due.
   * - Offers
     - A claim or result offer stays valid and unchanged until it is taken.
   * - Core reset
     - Every valid and ready input is held high while ``rst_n`` is low and
       in the first cycle after it rises, except ``claim_ready`` in the
       claim test of the ``core_reset`` run. No transfer may take place at
       the fourth rising ``clk`` edge after ``rst_n`` falls or later. From
       the outputs that decide that edge on, the ready and valid rules
       above apply with no block open, so any ready or valid output fails
       the run until the next START.
   * - Register port
     - ``reg_ack`` never rises without a request and never falls while
       ``reg_req`` is high. It is low from the third ``reg_clk`` edge of a
       ``reg_rst_n`` reset.
   * - STATUS
     - A read that shows DONE must follow the transfer of all R rows and
       all gather beats of the block, with ARMED and ACTIVE low, and
       BLOCK_ROWS and BLOCK_FIRST_ROW must then hold the block's values.
       After an accepted BIST_START every read shows BIST_BUSY or
       BIST_DONE until the next core reset. Bits that the interface does
       not define read 0.
   * - Watchdog
     - A block with no transfer for 20,000 cycles, a register access with
       no acknowledge for 2,000 ``reg_clk`` cycles, or 2 ms of simulated
       time fails the run.

A run ends with ``BENCH PASS`` when no check has failed, and with ``BENCH
FAIL`` otherwise. It stops at once on a fatal error or at the twentieth
error. A case file that cannot be read, or whose length, pointers,
claims or ports do not agree, fails the run before the reset is released.

The runs ``random``, ``edges`` and ``b2b`` hold back the end of every
block. When eight rows or fewer are left, ``result_ready`` is pulled low on
every port. STATUS must then show ACTIVE without DONE, a START must be
refused with BLOCK_ROWS and BLOCK_FIRST_ROW unchanged, and the ports are
opened one at a time until exactly one row is left, when DONE must still
be low.

The ``random`` runs also pause every result port once a block. From 0 to 63
cycles after the eighth claim, ``result_ready`` of the port stays low for
200 to 449 cycles. A tile with enough short rows left then fills the eight
places that the spine keeps for it and its own 32, and it has to stop
closing rows until the port resumes. The pause ends early when the held
block end begins.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Run
     - Checks
     - Findings
   * - ``+test=workload +case=workload``
     - Power-virus block with no backpressure. Prints ``FIGURE
       nnz_per_cycle`` (nonzeros over the cycles from the first to the last
       gather transfer, both included), ``stream_start_ns`` and
       ``stream_end_ns`` (those two transfers, the power window),
       ``block_nnz_per_cycle`` and ``cycles`` (from the START request to
       the last result). Fails below 21.6 nonzeros a cycle.
     - DR-1, DR-6
   * - ``+test=random +case=random +seed=1``
     - Random gaps on the pointer and claim ports, on each gather stream
       and each result port at its own rate, a pause on every result port
       and held block ends.
     - DR-1, DR-2, DR-8
   * - ``+test=random +case=random_long +seed=2``
     - Rows over four to six tiles with the same traffic.
     - DR-2, DR-8
   * - ``+test=edges +case=edges``
     - The edge blocks with held ends and no other backpressure, among
       them the block with rows 3, 0, 7, 1, 4.
     - DR-1, DR-2
   * - ``+test=random +case=edges +seed=7``
     - The edge blocks with random traffic.
     - DR-1, DR-2
   * - ``+test=b2b +case=b2b +seed=3``
     - A START while ARMED, with the pointer load held back, is refused.
       The next block's ROWS and FIRST_ROW are written while the rows of
       the current block are held back, and START follows the DONE read
       at once.
     - DR-2, DR-5, DR-16
   * - ``+test=core_reset +case=reset``
     - A two-cycle core reset halfway through a pointer load, with the
       last beat still offered, then another block with results held for
       400 cycles. A two-cycle reset in the stream phase with results held,
       then the block again with results held for 300 cycles. A 30-cycle
       reset with a FIRST_ROW write made during it, which must survive,
       and a reset with a claim waiting. Twelve resets that meet the first
       claim of a block held with ``claim_ready`` low, described below.
       Register accesses start in the
       first ``reg_clk`` cycle after each reset.
     - DR-3, DR-14, DR-15
   * - ``+test=register_reset +case=reset +seed=5``
     - ``reg_rst_n`` during a STATUS read in a block, with a read of ROWS
       in the first ``reg_clk`` cycle after it, and during a FIRST_ROW
       write. A two-cycle core reset 0 to 31 ``clk`` cycles after a request
       rises, with the request kept high six ``reg_clk`` cycles past the
       acknowledge. Then two blocks with random traffic.
     - DR-9
   * - ``+test=bist +case=b2b +seed=6``
     - Reset values, ROWS masking, writes to read-only and unused indices.
       March C- with a pointer beat offered throughout, START and
       BIST_START refused during the test, BIST_START refused while ARMED
       and while ACTIVE, START and BIST_START in one write, and a block
       after each test. STATUS reads in every ``clk`` cycle around the end
       of the test, described below.
     - DR-4
   * - ``+test=fp_special +case=fp_special``
     - The special-value rows, including both flush pairs.
     - DR-17
   * - ``+test=random +case=fp_special +seed=8``
     - The same with random traffic.
     - DR-17
   * - ``+test=random +case=wide +seed=9``
     - The ``wide`` blocks with random traffic. Every tile has at least
       210 rows to close, so the result pauses fill its result places.
     - DR-17

DR-7 concerns the power grid and is not a testbench matter. A START cannot
be placed in a chosen ``clk`` cycle from the register port, because the
request crosses a synchronizer, so the START in the cycle of the last
result is not tested as such. The nearest cases are tested instead: a START
while the last rows are held back is refused, and a START right after DONE
is accepted. A write cut by a core reset may be cleared by that reset, so
after the core resets of ``register_reset`` FIRST_ROW may read either 0 or
the written value.

The claim test of ``core_reset`` loads a block with ``claim_ready`` held
low, so that the first claim waits, and lets ``rst_n`` fall 0.25 ns after a
``clk`` edge or 0.95 ns after it, just before the next edge. ``claim_ready``
stays low until rising edge k after the fall and is high from there, for
k = 2 to 7 at each fall point. A claim that is still valid at edge 4 or
later is then transferred and fails the run. Each reset prints the edges at
which claims were transferred and the first edge from which every ready
and valid output stays low. In the sign-off bench check at commit a45375c
both fall points give claims at edges 2 and 3 (k = 2) or 3 (k = 3), none
for k of 4 or more, and every output low from edge 4. The RTL samples
``rst_n`` at the first edge after the fall whatever its distance, so a fall
just before an edge is not counted one edge later as it can be in silicon.

Most core resets of the testbench last two ``clk`` cycles (one in
``core_reset`` lasts 30), and the register-port resets of
``register_reset`` cover two ``reg_clk`` edges. Both are shorter than the
interface's minimums of four cycles and three edges, so these runs check
more than the interface promises: the design takes such short resets
without losing state across the spine, and the claim test still finds no
transfer from the fourth edge on.

The memory test runs for a fixed number of ``clk`` cycles, and ``reg_clk``
runs at exactly four ``clk`` periods, so the STATUS polls of one test
always land in the same cycles relative to its end, one in every 36. The
``bist`` run therefore repeats the test: each repetition stretches one low
phase of ``reg_clk`` by one more ``clk`` period between BIST_START and the
first poll, and the number of repetitions is the poll spacing measured in
the first. The delay of each read is counted in ``clk`` periods from the
BIST_START request to the read request, which pass the same synchronizer.
Every delay from one poll spacing before the first read that shows
BIST_DONE to one spacing after it must have been read, and a read that
shows neither BIST_BUSY nor BIST_DONE fails the run. In the same check the
polls are 36 cycles apart, so the test runs 36 times. The last read that
shows BIST_BUSY is 2,562 cycles after BIST_START and the first that shows
BIST_DONE 2,563 cycles after it. ``reg_ack`` rises at the fifth rising
``reg_clk`` edge after ``reg_req`` (19.2 ns later) in every access of the
repetitions.

The testbench is built with Verilator 5 (``--binary --timing``) from the
files of ``design.json``. A build outside sign-off also needs a model of
the kit cell ``ICGx1_ASAP7_75t_R``. In that check the twelve runs together
take about 2.8 seconds on the RTL, of which the ``bist`` run takes 1.8
seconds.

Two-lane build
~~~~~~~~~~~~~~

Sign-off runs the testbench at the built LANES = 3 only. ``make
bench-lanes``, which ``make test`` includes, builds the design with a copy
of the package set to two lanes, so the top and every tile are elaborated
at two lanes (a 128-bit beat a tile and the two-lane adder tree), builds
the testbench with ``-GLANES=2`` and runs it on the cases written for two
lanes. A run passes when its log holds ``BENCH PASS`` and no ``BENCH
FAIL``. A failed build, a run that fails or a run over 120 seconds fails
the target. The build is unoptimized (``-O0``) to keep it short, and the
whole target took 45 seconds at commit a45375c, of which the three runs
took 1.5 seconds. With the tile's LANES fixed at 3 behind a top at two
lanes, all three runs fail (``lanes2`` gives rows 2 and 5 of port 0 as
+0.0).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Checks
   * - ``+test=plain +case=lanes2``
     - ID reads 0x53500802. Both blocks at full rate, so tile 0 takes its
       three beats back to back.
   * - ``+test=b2b +case=lanes2_random +seed=11``
     - Back-to-back blocks with random traffic, a refused START while
       ARMED and held block ends.
   * - ``+test=random +case=lanes2_random +seed=12``
     - Random traffic with result pauses and held block ends.

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off's gatesim check runs the same twelve runs on the synthesized
netlist and on the final netlist of each level, each from four fills of the
flops that have no reset (all ones and three random fills). In the top's
runs the netlist of the top holds the register port, the SRAM wrappers and
the BIST as placed and routed, with the project's SRAM model and the tiles
from their RTL. The tile's own runs use the tile's netlists.

In run 022 (commit 7ac712a, the release) all 24 items of the top pass, and so do those
of the tile. The run ``+test=bist`` ends with ``BENCH PASS`` from all four
fills on the top's final netlist, so the March C- test, its refusals and
its status fields behave on the final netlist as on the RTL. The workload
run gives 23.35 nonzeros a cycle on both netlists, the figure of the RTL.
The claim test of ``core_reset`` and the repeated memory test of ``bist``
came later (commit a45375c) and have not been run on a netlist. The
repeated test makes the ``bist`` run about nine times as long in simulated
time (106 us against 12 us).

The mutant check of sign-off repeats these runs on each mutant. The mutants
below survived them in one of the runs of the check on the top (the last
run, at the commit that moved the accumulator's slot read, had the second,
third and fourth), and no test of the results can catch them:

* ``busy != '0`` stuck at 1 in the clock-gate enable of a multiply lane
  (``tile_multiply_lanes.sv``). The gate stays open and the lane is clocked
  in every cycle, but the product of a lane outside both groups of a step
  is never used.
* Bit 24 of ``left_before`` stuck at 1 where ``tile_tree_node.sv`` passes
  it on, in the first tree level (``u_pair``). That node passes
  ``left_before`` on only when lane 0 belongs to the after group. The
  before group of the step is then empty, and the accumulator ignores the
  before sum of such a step. The same fault in the root node changes the
  results and is caught.
* Bit 0 of ``count`` inverted in ``tile_pointer_fifo.sv``. The wrong word
  count matters only when the FIFO is empty while row ends are still due.
  The distributor sends a tile its pointer run about nine cycles before
  the END_NNZ write that starts its stream phase, so the FIFO of an inner
  tile (1, 2, 5 or 6) always holds a word when the stream starts and never
  runs dry. The fault then only delays an entry by a cycle now and then.
  In an outer tile the first word can arrive after the start, and the runs
  ``workload`` and ``wide`` catch the fault in tiles 4 and 7.
* ``state == PLAN`` stuck at 1 for the ``has_head`` flags in
  ``distributor.sv``. The flags are then computed in every cycle, but
  their inputs do not change between the plan of a block and the search of
  the next, and the fix-up unit reads them only in that time.

Own scripts
-----------

Six scripts make checks that the sign-off command does not make: the
four-state reset simulation, the scan shift simulation, flat timing over both
levels, the comparison of the tile's view with flat timing, the drop maps at
1.25 times the virus current and the final layout figures. Each prints one PASS or FAIL line per check and exits with a non-zero status when a check
fails, and also when a file or tool is missing, a compile fails, an output
line cannot be read or a run times out. Their work files go to
``build/own/``.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/reset_sim/run_reset_sim.py`` compiles the files of
``design.json``, ``sim/fakeram_256x64.sv``, a behavioural model of the kit
cell ``ICGx1_ASAP7_75t_R`` and the testbench
``scripts/reset_sim/reset_sim_tb.sv`` with Icarus Verilog 13
(``-g2012 -gsupported-assertions``), then runs it twice. Icarus cannot
elaborate the concurrent assertions of the pointer arbiter and the result
stage, so only the immediate assertions take part. Every register starts
unknown. Both clocks run at their functional periods, ``rst_n`` and
``reg_rst_n`` are held low for 24 ``clk`` cycles and released together, and
the run ends at least 200 cycles after the core window below has opened. In
the pass ``quiet`` every valid and ready input is low throughout. In the
pass ``busy_reset`` they are high through the reset and the first cycle
after it, and low from then on. A ready held high can clear an unreset register that a
low one leaves unknown, and the reverse, so both passes must pass.

The register accesses start in the first ``reg_clk`` cycle after
``reg_rst_n`` rises, while the core is still in reset, so the first one is
held until the core reset ends.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ``gather_ready``, ``ptr_ready``, ``claim_valid``, ``result_valid``,
       ``scan_out``
     - No bit is unknown at any falling ``clk`` edge from 64 cycles after
       ``rst_n`` rises to the end of the run. The 64 cycles cover the two
       synchronizer stages, the 32-cycle stretch and a reset pipeline of up
       to 16 stages.
   * - ``reg_ack``, ``reg_rdata``
     - No bit is unknown at any falling ``clk`` edge from the release of
       ``reg_rst_n`` to the end of the run.
   * - ``read_rows``
     - ROWS written with 0x5A5 and read back gives 0x000005A5.
   * - ``read_id``, ``read_status``, ``read_first_row``
     - ID reads 0x53500803, STATUS and FIRST_ROW read 0.

A request that waits 2,000 ``reg_clk`` cycles for its acknowledge, or a run
past 100 us of simulated time, fails the run. The script takes about two
seconds. On the current RTL both passes pass, and every checked output is
known from 6 ns on, long before the resets are released.

The check sees the outputs only. Icarus takes an unknown ``if`` or ``case``
condition as false, so an unreset register whose value reaches an output
only through such a condition is not found. Registers that are loaded at the
start of a block, such as the head and carry flags of the distributor and of
the merge control, stay unknown while the block is idle, and the check
allows that.

The four-state run judges no sums. A separate Icarus simulation of the RTL
with the same clock-gate model gave wrong sums on some rows completed by
the fix-up unit, where the testbench in Verilator gives the right ones. Its
trace showed a tile's head and carry-out slots, whose clock gates have
exclusive enables, taking the same value at one edge, which points at the
order in which Icarus updates the gated clock and the data. This was not
followed further, so Icarus is not used to judge data.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/scan_sim/run_scan_sim.py`` writes the netlists of
``build/orinoco_tile/3_place.odb`` and ``build/orinoco_spmv/3_place.odb``
with ``write_verilog`` and simulates shift mode in Icarus with
``scan_en`` at 1 and both clock ports at 100 MHz. ``--stage`` selects a later
database of both levels. The kit's cell models are not in Verilog form, so
``scripts/scan_sim/cells.sv`` holds shift-mode models of the cells that the
chains, the scan enable and the clocks pass through in these netlists:
``SDFHx1_ASAP7_75t_L``, ``ICGx1_ASAP7_75t_R`` and nine buffer sizes from
``BUFx2`` to ``BUFx24``. Every other master becomes an empty module with
inputs only. In shift mode each SDFH takes SI and a clock gate with SE high
ignores its enable, so the function of those cells does not matter. Before it simulates,
the script follows every net back from the SI, SE and CLK pins of the scan
flops, the CLK and SE pins of the clock gates and the checked scan outputs,
and fails if one of them is not an input port and is not driven by a
modelled cell. A path through an empty module would also show x at
``scan_out``, because such a module drives nothing.

Each chain is given a single one followed by 1,099 zeros, then 1,100
pseudo-random bits seeded by the chain number. ``scan_in`` changes 2 ns after
the rising edge and ``scan_out`` is read at the falling edge. The flops start
unknown, so a chain of n flops shows x at ``scan_out`` for exactly n cycles,
and n is taken as the measured length. Every later bit must equal the bit
shifted in n cycles earlier, inverted when n is odd, because each SDFH passes
its QN to the next. A chain passes when it has no wrong bit, its length
equals the length in the flow's ``reports/scan_chains.txt`` of its level and
it holds at most 1,000 flops. The measured chains of a level must also hold
every scan flop of its netlist.

The top is simulated with the eight tiles as empty modules, so it checks the
top's own chains 64 to 80. ``--with-tiles`` puts the tile netlist in every
tile place and checks all 81 chains through the top, which takes about four
minutes and 3.2 GB. The default run takes about one minute.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Chains
     - Flops each
     - Clock
   * - Tile
     - 0, 2, 4, 6
     - 952
     - ``clk``
   * - Tile
     - 1, 3, 5, 7
     - 953
     - ``clk``
   * - Top
     - 64
     - 746
     - ``clk``
   * - Top
     - 65 to 79
     - 747
     - ``clk``
   * - Top
     - 80
     - 78
     - ``reg_clk``

These are the lengths of the placed databases of the current build (7,620
scan flops in the tile and 12,029 in the top's own logic), and they match the
flow's reports. The netlists hold no clock tree or hold buffers yet, and
the script has not been run on a routed database. Capture mode and the
timing of the shift path are not simulated.

Flat timing
~~~~~~~~~~~

``make flat-timing`` (``python3 scripts/flat_timing/run_flat_timing.py``)
times the top with the tile netlist in all eight tile places. The sign-off
command times each level alone and sees the tile only through its Liberty
view, so this is the only check of paths and clock arrivals across the tile
boundary. The script writes the netlists of both ``6_final.odb`` files with
``write_verilog`` and reads them in OpenSTA with the top's ``6_final.spef``
and the tile's ``6_final.spef`` once for each copy (``read_spef -path
u_tile_N``). The kit's Liberty is read as the flow loads it, and the SRAM
has its typical view with the derate of the SDC. Each corner gets a session
of its own, because a session with several corners mixes their clock
latencies. Both sessions read the top's SDC in mode ``func`` with the clock
tree taken as built, so the port delays follow the flat mean arrival, and
every clock is propagated. Insertion is measured without derates as the late
arrival of the rising ``clk`` edge at every register clock pin and at the
four SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure (``build/flat_timing/report.txt``)
     - Corner
     - Limit
   * - ``setup_wns``, ``hold_wns``
     - SS and FF
     - at least 0 ps
   * - ``setup_tile``, ``setup_top``, ``setup_crossing``
     - SS
     - worst of the three equals ``setup_wns`` within 0.1 ps
   * - ``hold_tile``, ``hold_top``, ``hold_crossing``
     - FF
     - worst of the three equals ``hold_wns`` within 0.1 ps
   * - ``insertion_max``
     - SS
     - at most 600 ps
   * - ``skew`` (max less min over all sinks)
     - SS
     - at most 100 ps
   * - Insertion min, mean, max and skew of the spine and of each tile
     - SS and FF
     - for information
   * - Drivers without parasitics, partly annotated drivers
     - SS and FF
     - 0
   * - Sinks without a ``clk`` arrival
     - SS and FF
     - 0
   * - ``neighbour_input_setup``, ``neighbour_input_hold``,
       ``neighbour_output_setup``, ``neighbour_output_hold``
     - SS and FF
     - at least 0 ps
   * - ``constraint_excess``
     - SS and FF
     - at most 0.1 ps
   * - ``neighbour_port_checks``
     - SS and FF
     - at least 4,552 (setup and hold of the 2,276 ports)

Each gather, pointer, claim and result port is then timed a second time
against the neighbours' clock as the integration notes state it, with port
delays that count from the edge at the ``clk`` pin and refer to no
register. Inputs are launched 600 ps after that edge at SS and 432 ps after
it at FF, with 375 ps more as their maximum. Outputs must hold until that
edge and arrive 420 ps before the next edge counted from the mean arrival.
``constraint_excess`` is the most slack that the top's constraints give
any port check beyond this timing, so the run fails when the constraints
are more lenient than the stated neighbours anywhere.

A path is tile-internal when it starts and ends in one tile, top-internal
when it starts and ends in the top's own cells or ports, and crossing when
it passes a port of a tile. A path that leaves a tile and returns to it is
counted in two classes. Clock-tree dummy loads drive no net and are counted
apart. The run also fails when an input is missing, a tile pin of the top
is not a port of the tile netlist, a cell other than a tap, filler or decap
has no timing view, OpenSTA prints an error or a warning other than the
kit Liberty's output-port timing groups, a result line cannot be read, or
a tool run passes 40 minutes. A corner takes about 10 minutes and 9.4 GB
with four threads. A missing SPEF and a renamed tile pin were each seen to
fail the run. On the finished levels of run 028, ``constraint_excess``
failed with release 1.0's constraints (85.1 ps at FF, in the hold of
``claim_data[47]``) and with those of 62ba839 (24.2 ps at FF, and 37.4 ps
at SS in the setup of ``result_data[475]``), and read 0.0 ps with the
present ones, which then fail ``neighbour_output_hold`` at FF by -18.7 ps
on that layout (run 029).

Liberty views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-compare`` (``python3 scripts/flat_timing/run_view_compare.py``)
compares the Liberty views of both levels with the layout in place, at SS
for setup and at FF for hold. At every tile pin of all eight copies it
compares the top timed with the tiles as netlists with their SPEF (flat)
against the top timed on the tile's view. The points of a tile pin are the
top's driver, loads and ports on its net; each path through the pin passes
one of them, and their names are the same in both readings. At every port
of the top it compares the flat reading against a wrapper that holds one
instance of the top's view, with the flat session's own constraints written
out. The constraints give the port delays against a register's clock pin,
so in the wrapper each becomes a delay against the clock edge that adds the
pin's clock arrival of the flat reading (late for setup, early for hold).

Every point's slack comes from a path search, limited to the endpoints in
the point's fanout; every 50th point is also searched without that limit
and must give the same slack. The flat points are split over three OpenSTA
sessions of four threads, and ``sessions.tsv`` gives each session's wall
time and peak memory. The figure is the view's slack less the flat slack;
more than 5 ps fails. A point timed on one side only, an incomplete or
missing reading, an OpenSTA message of the kinds that fail flat timing, a
session over one hour or a crash also fails the run. The tiles' scan inputs
are cut on the views where the enable is held at 0, as flat timing cuts
them. ``report.txt`` gives the largest and smallest difference for each
level, corner and direction, ``groups.tsv`` by kind of pin, and
``points.tsv`` every point. ``--compare-only`` compares readings already
written. On copies of a reading the flat reading given as both passed with
0.00 ps, and each of these failed: a cut tile or top view reading, one
point marked untimed on either side, one port's view slack raised by 5.01
ps, a missing flat part, and sessions given a time-out of 100 s.

Both corners took 14 minutes with three flat sessions of 5.8 to 6.4 GB on
a placed top with parasitics estimated from placement and a routed tile.
That test used the release 1.0 views script, and it failed the limit at
both levels (tile inputs up to +53.1 ps at SS setup, the top's resets up to
+640.6 ps because the model cannot carry their ``set_max_delay``). No
reading on the finished databases of both levels with the present views
exists yet. The views' own wrapper check is described in the integration
notes, section Timing views.

IR maps
~~~~~~~

``make ir-maps`` draws the static drop of both levels at 1.25 times the
power-virus current. For each level, ``scripts/ir_map/geometry.tcl`` writes
the die, the core and the outline of every macro of the final database to a
small table. ``scripts/ir_map/ir_map.py`` then reads the node voltages that
the ir check of the sign-off leaves in ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of that level's sign-off folder. On VDD the drop of a
node is 0.63 V less its voltage, and on VSS it is the voltage itself. Static
drop is linear in current, so each drop is multiplied by 1.25. It is given in
percent of 0.63 V.

Each map shows the largest drop in every bin of a 200-bin grid along the
longer die side, with the die, tile and SRAM outlines, in ``VDD.png`` and
``VSS.png``. ``ir_map.txt`` holds the worst drop of each rail with its place
and instance. ``hot_spots.tsv`` lists the five worst bins that lie at least 8%
of the longer die side apart. Each comes with what lies there (an SRAM, the
spine, a channel, or a part of a tile or of the tile core) and the instance at
its worst node. The top's run also reads the tile's ``ir_map.txt`` and adds
the tile's worst drop to its own on each rail. That sum is held to 3%. It is
conservative, because the two worst points need not lie one above the other.

The script fails on a missing voltage file or column, a line that does not
parse, a value that is not a number, a file without nodes, a node outside the
supply range or outside the die, and a tile report without the figure it
needs. Each of these was seen to fail once on a damaged copy. The pictures
are drawn with the KLayout Python module, which needs no display.

Final layout figures
~~~~~~~~~~~~~~~~~~~~

``make check-final`` runs ``scripts/check_final.tcl`` in OpenROAD on the final
databases of the tile and the top. The paths are taken from ``TILE_DB`` and
``TOP_DB``, and a missing database stops the script. Cells are the standard
cells without fill, decap (both of LEF class CORE SPACER) and taps. The
threshold flavour of a cell is the suffix of its name (``_SL``, ``_L``,
``_R``). The shares of each level are printed for information. The number of
tile copies is counted in the top.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Rule
   * - ``design_slvt_pct``
     - SLVT cells of all tile copies and of the top's own logic over all
       their cells, at most 32%
   * - ``tile_utilization_pct``
     - Cells, taps and macros over the tile core, as the sign-off placement
       check counts them, within ``utilization_band`` of the tile setup
       (53 to 63% around the target of 58%)
   * - ``channel_width_um``
     - Gap between neighbouring tiles of each row, at most
       ``channel_max_um`` of the top setup (12 um)
   * - ``aspect_ratio``
     - Die width over die height, within ``aspect_band`` of the top setup
       (2.4 to 2.6)

The script prints one PASS or FAIL line per figure and exits with a non-zero
status when a figure fails. A missing database, a tile database given as the
top, a tile moved 5 um and a tile with most cells swapped to SLVT were each
seen to fail it.
