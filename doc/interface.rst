Interface
=========

Orinoco-spmv has two clock domains. Every port except the register port is
synchronous to ``clk`` (1.0 GHz). The register port is synchronous to
``reg_clk`` (250 MHz), which is asynchronous to ``clk``. All transfers on
valid/ready ports take place on a rising ``clk`` edge at which both valid and
ready are high. A source must hold valid and data stable until the transfer.
A valid/ready sink never makes ready depend combinationally on valid; every
ready and valid output of the block is driven from a register. The block
never waits for a neighbour's valid before it raises the matching ready, or
for a neighbour's ready before it raises the matching valid, so a neighbour
may wait for the block's ready or valid on a port before it raises its own
on that port.

LANES is 3 in the built design, so a tile's gather beat is 192 bits and the
whole gather bus is 1,536 bits.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low, synchronized inside
   * - ``reg_clk``
     - in
     - 1
     - Register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, asynchronous, active low, synchronized inside
   * - ``gather_valid``
     - in
     - 8
     - Bit t: a beat for tile t is offered
   * - ``gather_ready``
     - out
     - 8
     - Bit t: tile t takes a beat
   * - ``gather_data``
     - in
     - 1536
     - Tile t's beat in bits [192t+191:192t]
   * - ``ptr_valid``
     - in
     - 1
     - A row-pointer beat is offered
   * - ``ptr_ready``
     - out
     - 1
     - The loader takes a beat
   * - ``ptr_data``
     - in
     - 128
     - Four 32-bit row pointers, entry 4k+m in bits [32m+31:32m]
   * - ``claim_valid``
     - out
     - 1
     - A claim record is offered
   * - ``claim_ready``
     - in
     - 1
     - The gather engine takes the claim
   * - ``claim_data``
     - out
     - 64
     - Claim record (below)
   * - ``result_valid``
     - out
     - 8
     - Bit t: a result is offered on port t
   * - ``result_ready``
     - in
     - 8
     - Bit t: the result writer takes the result of port t
   * - ``result_data``
     - out
     - 512
     - Port t in bits [64t+63:64t]: row index in [63:32], FP32 sum in [31:0]
   * - ``reg_req``
     - in
     - 1
     - Register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - Register index
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 81
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 81
     - Scan chain outputs

Scan chains 0 to 63 are the tiles' (chain 8t+c is chain c of tile t), chains
64 to 79 are the top's ``clk`` chains and chain 80 is the ``reg_clk`` chain.
The RTL ties ``scan_out`` low. Chains are stitched after placement.

Matrix block
------------

A block is R rows (0 to 2,047) of a CSR matrix, given by R + 1 row pointers
ptr[0] to ptr[R]. The pointers are global nonzero indices and must be
non-decreasing. The block holds N = ptr[R] - ptr[0] nonzeros, and N must be
below 2^29. Row i (0 to R - 1) holds the nonzeros with global indices
ptr[i] to ptr[i+1] - 1. Its result is reported with the global row index
FIRST_ROW + i, modulo 2^32.

Row-pointer port
----------------

Beat k carries entries 4k to 4k + 3. A block takes ceil((R + 1) / 4) beats,
in order, and entries past R in the last beat are ignored. ``ptr_ready`` is
high only while the loader is armed, which is from an accepted START until
the last beat of the block has been taken. The port takes one beat a cycle.

The gather engine must abandon a pointer load that a core reset interrupts.
It lowers ``ptr_valid`` no later than the first cycle after ``rst_n`` rises,
and starts the next block from beat 0 after the next START. A beat still
offered from an aborted load would be taken as beat 0 of the next block.

Claim port
----------

After the row pointers are loaded and every tile has found its split, the
block sends eight claim records, for tiles 0 to 7 in order, including tiles
with no nonzeros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Global index of the tile's first nonzero, ptr[0] + j, where (i, j) is
       the tile's start split
   * - [60:32]
     - Number of nonzeros claimed by the tile
   * - [63:61]
     - Tile number

Gather port
-----------

Tile t takes the nonzeros of its claim, in order, as beats of LANES pairs.
Lane k of beat b (bits [64k+63:64k] of the tile's 192 bits) carries the
nonzero claim_first + LANES b + k, as the FP32 matrix value in bits [31:0]
and the matching FP32 x element in bits [63:32]. The last beat of a claim
may be partly filled, and its unused lanes are ignored. A claim of c
nonzeros takes ceil(c / LANES) beats.

``gather_ready[t]`` is high only while tile t has claimed beats that it has
not yet taken, after its claim has been transferred on the claim port, and
while its buffer has room. It is low for a claim of zero nonzeros. The
gather engine drops every claim of a block that a core reset interrupts,
and lowers ``gather_valid`` no later than the first cycle after ``rst_n``
rises.

Result ports
------------

Every row of a block leaves exactly once, on the result port of the tile
that holds the row's end (the tile whose share contains the row end of the
merge path). In a tile whose start diagonal is above 0, the first row that
ends in its share is completed by the fix-up unit and may leave at any point
among the other rows of its port. This holds for every row whose nonzeros
span several tiles, and also for a row that starts exactly at the tile's
start split. The other rows that a tile completes leave in ascending order.
Rows with no nonzeros give +0.0. The order between ports is free.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and keeps
them stable until ``reg_ack`` rises. The block raises ``reg_ack`` once the
access has been done in the core domain, with the read data on
``reg_rdata``. With the core out of reset, ``reg_ack`` rises at most six
``reg_clk`` cycles after the later of the rise of ``reg_req`` and the
second rising ``reg_clk`` edge after ``reg_rst_n`` rises. The requester
then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request
may start only after ``reg_ack`` is low. A request raised while the core is
in reset is held and done after the reset. ``reg_clk`` must run while
``reg_req`` or ``reg_ack`` is high, and may stop while both are low.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Index
     - Name
     - Access
     - Contents
   * - 0
     - ID
     - R
     - [7:0] LANES, [15:8] number of tiles (8), [31:16] 0x5350
   * - 1
     - ROWS
     - RW
     - [10:0] R of the next block; other bits read 0
   * - 2
     - FIRST_ROW
     - RW
     - Global index of the next block's first row
   * - 3
     - CONTROL
     - W
     - Bit 0 START, bit 1 BIST_START. Other bits are ignored, and the
       register reads 0.
   * - 4
     - STATUS
     - R
     - Status bits (below)
   * - 5
     - BLOCK_ROWS
     - R
     - [10:0] R of the current or last block
   * - 6
     - BLOCK_FIRST_ROW
     - R
     - First row of the current or last block

Other indices read 0 and ignore writes. ROWS and FIRST_ROW are shadow
registers. An accepted START copies them into BLOCK_ROWS and
BLOCK_FIRST_ROW, which stay fixed until the next accepted START, so writes
made during a block only prepare the next one.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ARMED
     - The loader is taking row pointers
   * - 1
     - ACTIVE
     - The block is being distributed, searched, streamed or fixed up
   * - 2
     - DONE
     - The last block is done (section Meeting requests); cleared by an
       accepted START
   * - 3
     - START_REFUSED
     - A START was refused; cleared by an accepted START
   * - 4
     - BIST_BUSY
     - The memory test is running. It is set when BIST_START is accepted and
       clears 2,562 ``clk`` cycles later, in the cycle in which BIST_DONE is
       set (ten operations on each of the 256 addresses, one a cycle, and
       two more cycles to check the last read).
   * - 5
     - BIST_DONE
     - The memory test has finished; cleared by an accepted BIST_START
   * - 6
     - BIST_REFUSED
     - A BIST_START was refused; cleared by an accepted BIST_START
   * - [11:8]
     - BIST_FAIL
     - Bit b: bank b failed the last memory test

Meeting requests
----------------

Where two requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while ARMED, ACTIVE or BIST_BUSY
     - Refused. START_REFUSED is set and nothing else changes.
   * - START executed in the cycle in which the block is done
     - Refused, because ACTIVE is still set in that cycle. A START in any
       later cycle is accepted. The block is done in the cycle in which its
       last result is transferred, or three cycles after the one in which
       its last claim is transferred, whichever is later.
   * - BIST_START while ARMED, ACTIVE or BIST_BUSY
     - Refused. BIST_REFUSED is set and nothing else changes.
   * - START and BIST_START in one write
     - START is taken first. If it is accepted, BIST_START is refused.
   * - Pointer beat offered during the memory test
     - Not taken: ``ptr_ready`` is low unless ARMED.
   * - ROWS or FIRST_ROW written during a block
     - Affects only the next accepted START.
   * - Two tiles probe one bank in the same cycle
     - Served in round-robin order per bank, one probe per bank per cycle.
       Probes of different banks are served in the same cycle.
   * - Pointer beat or register access during a core reset
     - The pointer beat is not taken. The register access waits and is done
       after the reset.
   * - Core reset during a block
     - The block is abandoned. Its claims, results and loader state are
       dropped, and a new block needs a new START.

Resets
------

A core reset clears every ``clk``-domain register of the block: the tiles,
the spine, the shadow and block registers and STATUS. ``rst_n`` must be low
for at least four ``clk`` cycles, with ``clk`` running. The internal reset
is stretched so that every stage of the reset pipeline, in the spine and in
every tile, is in reset together for at least 16 cycles, whatever the
length of ``rst_n``. From the fourth rising ``clk`` edge after ``rst_n``
falls (the fifth when the fall comes too close to the first edge to be
captured), every ready and valid output is low at each edge until the last
stage of the reset pipeline has released. Because ``rst_n`` is low for at
least four cycles, every transfer of the abandoned block takes place while
``rst_n`` is still low. After the release, ``gather_ready`` waits for a
claim and ``ptr_ready`` for a START. The register handshake is not broken
by a core reset: the core side keeps its acknowledge until it sees the
request fall, and an access that arrives during the reset is done after it.

A register-port reset returns the register shell to idle with ``reg_ack``
low, and keeps every core register. ``reg_rst_n`` must be low across at
least three rising ``reg_clk`` edges, with ``reg_clk`` running. The shell
accepts the next request only after the core side has dropped its
acknowledge. A write in flight when ``reg_rst_n`` falls may or may not take
effect.

Tile ports
----------

The tile ``orinoco_tile`` is hardened once and placed eight times as
``u_tile_0`` to ``u_tile_7``. Every tile port is registered inside the tile
next to its pin. All ports are on the tile's spine edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous active-low reset from the spine's reset pipeline
   * - ``work_valid``
     - in
     - 1
     - A work field is written this cycle
   * - ``work_field``
     - in
     - 3
     - Field number (below)
   * - ``work_data``
     - in
     - 32
     - Field value
   * - ``work_split_valid``
     - out
     - 1
     - One-cycle pulse: the start split has been found
   * - ``work_split_row``
     - out
     - 12
     - Row i of the start split; the nonzero index is j = d - i
   * - ``probe_valid``
     - out
     - 1
     - One-cycle pulse: read the window entry ``probe_entry``
   * - ``probe_entry``
     - out
     - 11
     - Entry index 0 to 2,047
   * - ``probe_data_valid``
     - in
     - 1
     - One-cycle pulse: ``rowptr_data`` holds the word of the probed entry
   * - ``rowptr_valid``
     - in
     - 1
     - One-cycle pulse: ``rowptr_data`` holds the next word of the tile's run
   * - ``rowptr_data``
     - in
     - 64
     - Window word w: entry 2w in [31:0], entry 2w + 1 in [63:32]
   * - ``rowptr_credit``
     - out
     - 1
     - One-cycle pulse: one word left the pointer FIFO
   * - ``gather_valid``
     - in
     - 1
     - One-cycle pulse: ``gather_data`` holds the next beat
   * - ``gather_data``
     - in
     - 192
     - Beat, as on the block's gather port
   * - ``gather_credit``
     - out
     - 1
     - One-cycle pulse: one beat left the input buffer
   * - ``result_valid``
     - out
     - 1
     - One-cycle pulse: ``result_data`` holds a finished row
   * - ``result_data``
     - out
     - 64
     - Row index in [63:32], FP32 sum in [31:0]
   * - ``result_credit``
     - in
     - 1
     - One-cycle pulse: the spine freed one result place
   * - ``fixup_valid``
     - out
     - 1
     - One-cycle pulse: a piece of a split row
   * - ``fixup_kind``
     - out
     - 1
     - 0 head, 1 carry-out
   * - ``fixup_empty``
     - out
     - 1
     - The piece holds no nonzero
   * - ``fixup_value``
     - out
     - 32
     - FP32 partial sum of the piece
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

The tile has credit-based flow control on all three streams, because a
combinational ready cannot cross the spine in one cycle. The spine holds
GATHER_DEPTH (8) credits for the tile's input buffer, the tile holds
POINTER_DEPTH (8 words, 16 entries) credits worth of FIFO space in the
arbiter, and the tile holds RESULT_DEPTH (8) credits for the spine's result
buffer of that tile. After a reset each credit counter is full.

Work fields are written by the distributor in this order for each block.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Field
     - Name
     - Value
   * - 0
     - BASE
     - ptr[0]
   * - 1
     - ROWS
     - R
   * - 2
     - NNZ
     - N
   * - 3
     - FIRST_ROW
     - Global index of row 0
   * - 4
     - DIAG
     - Start diagonal d of the tile; starts the search
   * - 5
     - END_ROW
     - Row of the end split
   * - 6
     - END_NNZ
     - Nonzero index of the end split; starts the stream phase

A tile sends at most one head and at most one carry-out a block on the
fix-up port, so that port needs no flow control. A tile sends a head when
its start diagonal is above 0 and its share holds at least one row end. It
sends a carry-out when its end split row is below R.

The probe round trip, from the cycle in which ``probe_valid`` leaves the
tile's register to the cycle in which the tile registers the data, is at
most six cycles when no other tile probes the same bank. A tile has at most
one probe outstanding.
