Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below is a failing case worked through the plan. A second set
of cases, DR-12 to DR-19, came from later readings of the plan and the
requirements. The last column names the run or test that shows each case;
the bench runs are described in the verification document and the layout
runs under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A tile whose share ends inside a row needs the pointer after its run
       to tell a nonzero from the row end, and waits for it forever. A tile
       with no row end stalls the same way.
     - serious
     - The distributor writes each tile its end split. A tile counts its own
       row ends and nonzeros and never reads past its run.
     - Bench runs ``workload``, ``random`` and ``edges`` finish under the
       watchdog; the block with rows 3, 0, 7, 1, 4 is in ``edges``.
   * - DR-2
     - Done was shown while the last fix-up sum was still in the adder.
     - serious
     - Done means that R rows have been transferred on the result ports and
       the eight claims on the claim port.
     - Every block of every run checks at DONE that exactly R results
       arrived; ``random`` holds ``result_ready`` low at block ends.
   * - DR-3
     - After a core reset in mid-stream, ``gather_ready`` rose in the first
       cycle and a stale beat was taken as new data. ``ptr_ready`` did the
       same in mid-load.
     - serious
     - No ready rises before the last reset stage has released;
       ``gather_ready`` needs a transferred claim and ``ptr_ready`` an
       accepted START; the gather engine drops its claims on a core reset.
     - Bench run ``core_reset``.
   * - DR-4
     - A memory test started while idle left ``ptr_ready`` high, so a
       pointer load could corrupt the test or the window.
     - serious
     - BIST_START is refused unless idle, and ``ptr_ready`` is high only
       while ARMED, which excludes the test.
     - Bench run ``bist``.
   * - DR-5
     - The next block's R was written while the previous block drained, and
       the loader counted to the wrong R.
     - serious
     - ROWS and FIRST_ROW are shadow registers copied at an accepted START.
     - Bench run ``b2b``.
   * - DR-6
     - With LANES = 4 and rows of three, a tile retires only three nonzeros
       a cycle, and LANES = 2 leaves a pair without a lane.
     - serious
     - The beat is 64 LANES bits; the throughput goal is 90% of
       8 min(LANES, 3).
     - Bench run ``workload`` prints ``FIGURE nnz_per_cycle`` against the
       goal of 21.6.
   * - DR-7
     - At 200 to 250 mW, thin M8 and M9 coverage gives 2.6 to 3.3% of drop
       at the top, against its 1.8% share.
     - serious
     - M8 and M9 are a dense mesh with full via arrays; a grid-only IR run
       of the placed top checks the share. The kit's spacing and width
       rules allow 33% of each layer per rail, not the 40% first planned.
     - Run 006: 1.45% VDD and 1.33% VSS at the top on the 250 mW estimate.
       The tile's own drop at its simulated workload power is in its
       sign-off record (run 008). The top's sign-off of run 014, at 297 mW,
       gives 3.36% VDD and 2.78% VSS, over the share. Run 015 finds the
       mesh a small part of it (1.6 of 17.7 mV in the grid analysis) and
       the spine's rail stacks and M5 to M7 straps the rest, which are made
       denser in run 016. The top's sign-off of run 022 (the release)
       gives 1.39% VDD and 1.02% VSS at 300 mW (an estimate on the tile's
       view and the SRAMs' 6 mW), and the drop maps at 1.25 times the
       virus current add up to 2.157% VDD and 1.708% VSS over both levels
       (run 022).
   * - DR-8
     - Fix-up in arrival order rounds differently from run to run.
     - moderate
     - One head and one carry-out slot per tile, added in tile order.
     - Bench runs ``random`` and ``random_long`` with per-tile gather delays
       and rows across several tiles, compared bit for bit.
   * - DR-9
     - A core reset just after the core raised its acknowledge gave a short
       acknowledge pulse in the ``reg_clk`` domain.
     - moderate
     - The core keeps its acknowledge until the synchronized request falls,
       through a core reset.
     - Bench run ``register_reset``.
   * - DR-10
     - Macros above and below the spine strip blocked 33 um of an 80 um
       spine.
     - moderate
     - The SRAMs stand in one row on the spine centre line, and the spine is
       sized at that cut (see DR-12 for the orientation).
     - Run 005: no overflow; the busiest layer at the SRAM cut is 54.5%
       used.
   * - DR-11
     - A tile sized at 58% of the synthesized area lands at 63 to 72% after
       routing.
     - moderate
     - The tile core is sized from the synthesized area times the growth
       measured at the first placement.
     - Run 002: growth 1.071, placed utilization 58.0%. Run 008: the
       routed tile after its ECO is at 61.6% (60,059 cells), inside the
       53 to 63% band but above 58%. The tile of record is at 61.3%
       (run 020, ``check-final``).
   * - DR-12
     - The plan turned the SRAMs by 90 degrees, which turns their gates;
       ASAP7 allows one gate direction only. Unrotated, each macro blocks
       M1 to M4 over 42 um of the spine height.
     - serious
     - SRAMs are placed R0, R180, MX or MY only. The spine height is
       derived with 42 um of M4 blocked at the SRAM group.
     - Floorplan check of the placed top (macro orientation), run 004.
   * - DR-13
     - Ports timed against the block's own mean clock arrival miss the
       neighbours' 600 ps insertion: an input path with zero slack fails
       by the difference, and an early output change corrupts the previous
       transfer.
     - serious
     - Core-clock ports are constrained as if the outside clock arrives at
       600 ps at SS and 432 ps at FF (input maximum raised, and input and
       output minimums lowered, by the difference to the mean arrival).
       The output delays also take out the derate move of the register
       they refer to, so that an output's checks count from the clk pin
       and the mean arrival.
     - Constraints of the top; port paths of the placed top at SS in run
       004; the routed top's sign-off at every corner on the measured
       arrival in run 014; flat timing times every core port against the
       neighbours' clock directly and fails when the constraints give a
       port more slack than that (run 029).
   * - DR-14
     - After a core reset in mid-load, the held pointer beat is taken as
       beat 0 of the next block.
     - serious
     - The gather engine must abandon a pointer load that a core reset
       interrupts, and lower ``ptr_valid`` by the first cycle after the
       reset; stated in the interface.
     - Bench run ``core_reset``, whose pointer driver keeps the stale beat
       offered through the reset.
   * - DR-15
     - A short core reset released the spine's credit counters before a
       tile had stopped returning credits, so the spine held one credit
       too many.
     - serious
     - The internal core reset is stretched so that every stage is in reset
       together for at least 16 cycles.
     - Bench run ``core_reset`` with a two-cycle reset, then a block with
       results held back.
   * - DR-16
     - A START during an active block had no defined outcome.
     - moderate
     - A START while ARMED, ACTIVE or BIST_BUSY is refused with
       START_REFUSED; a START in the cycle in which the block is done is
       refused.
     - Bench run ``b2b``.
   * - DR-17
     - Flush-to-zero after rounding and before rounding differ at
       0x3F7FFFFF times 0x00800000.
     - moderate
     - A nonzero result whose exact magnitude is below 2^-126 is flushed
       before rounding, in the model and the RTL.
     - Model unit test and bench run ``fp_special``.
   * - DR-18
     - At three lanes the top's own logic maps to about 42,000 cells against
       a ceiling of 39,000 (1.5 times the planned 26,000), because the first
       estimate of 13,000 cells left out about 11,700 flops of credit and
       result storage across the spine.
     - moderate
     - The top's planned size is corrected to 25,000 cells (13,000 of logic
       and the storage), so the limit is 50,000 cells and the check allows
       75,000. No function is cut and nothing is padded.
     - Size check of the top in its ``signoff run`` (run 017).
   * - DR-19
     - The outline had no limit until RTL freeze.
     - minor
     - The outlines at freeze join the limits as goals on the die area:
       the tile at 13,040 to 13,310 um^2 (160.542 x 82.080 um) and the top
       at 179,700 to 183,400 um^2 (673.758 x 269.460 um).
     - Goals check of both levels (run 017).
