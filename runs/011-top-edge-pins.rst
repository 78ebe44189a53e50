011 top level: pins and clock extraction
========================================

Level ``orinoco_spmv``, flow of commit e9aebe7 on the RTL of a9b450d, run
with ``make top-views`` on the tile views of run 008 (make was told to take
those views as they are, so the tile was not rebuilt).

Run 009 left two questions, both answered before this run on its saved
database.

Router markers. All 1,327 markers of run 009's trial route lay at the die
edge: 902 at the west pins (x below 0.5 um) and 424 at the east pins, all
between gather, claim, pointer and result pins and their neighbours. The
pin placer had put the west pins on neighbouring M4 and M6 tracks over half
the spine band, and 1,837 cells stood within 3 um of the west edge. The pins
now keep one free track beside them (``place_pins -min_distance 2``), which
spreads the west pins over the whole band (94% of the slots), and each
result port keeps its pins together in its own eighth of the east band,
with ``result_valid`` and ``result_ready`` in the middle of its data.

Clock latency. Run 009's extracted clock latency at the tile pins (130 ps,
against 279 ps after the tree) came from the parasitics reader::

    [WARNING STA-1652] build/orinoco_spmv/5_route.spef line 371958, pin clock_gate_251:164 not found.

The top's clock script named each new net after its buffer, and the reader
took a node such as ``clock_root:12`` for a pin of the instance
``clock_root`` and dropped those nets' wires. The nets are now named
``<buffer>_net``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
     - Note
   * - Placement
     - +22.3
     - 0
     - not run
     - 51,314
     -
   * - Tree, before repair
     - -102.3
     - -44,275
     - not run
     - 52,699
     -
   * - Tree, after repair
     - -41.7
     - -1,371
     - +3.2
     - 61,963
     - mean insertion 482.2 ps, tile pins at 269 ps
   * - Global route
     - -60.3
     - -1,463
     - not run
     - 61,963
     - no overflow

After the tree only one path from ``result_ready`` is among the worst (run
009: all of them). The worst are now the scan inputs into the tiles' scan
ports timed in the functional mode (-41.7 ps; the tile's view keeps the
scan arc, which the tile's scan multiplexer blocks while ``scan_en`` is 0),
``claim_ready`` through the distributor's claim logic, and the register
crossing paths (``reg_rdata``, ``core_rdata``, ``shell_*``) under their
maximum delay.

Detailed route::

    [INFO DRT-0199]   Number of violations = 19008.
    [INFO DRT-0199]   Number of violations = 2564.
    [INFO DRT-0199]   Number of violations = 1518.
    [INFO DRT-0199]   Number of violations = 150.
    [INFO DRT-0199]   Number of violations = 103.

The count then stayed between about 100 and 200. The report of the tenth
iteration holds 103 markers: 65 shorts and 30 spacing errors on M6 between
edge pins and the spine's M6 supply straps, which run to both edges and on
whose tracks the pin placer puts pins, and 8 on M5 beside them. The next
run (013) stops the M6 straps 1 um short of both edges and removes the M6
supply pins that pdngen draws at their ends.

Correction (run 014). The stage reports list the 20 worst paths of each
path group, so the register crossing paths (group ``path delay``) and the
``reg_clk`` group appear in them whether they fail or not. At the tree of
run 014 they have +742 ps and +1,773 ps. They were wrongly named above as
misses. The misses of this run were those of the ``clk`` group.
