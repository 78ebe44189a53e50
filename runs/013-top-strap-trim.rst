013 top level: M6 straps clear of the edge pins
===============================================

Level ``orinoco_spmv``, flow of commit 582587c on the RTL of a9b450d,
built with make in a build folder of its own up to the route stage, on the
tile views of run 008 (as run 011).

Run 011's route stayed at about 100 markers, 95 of them M6 shorts and
spacing errors between edge pins and the spine's M6 supply straps, which ran
to both edges. This run stops those straps 1 um short of the west and east
edges and deletes the M6 shapes that pdngen adds to the supply pins at the
strap ends. The first attempt kept those shapes and stopped in the
floorplan's grid check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (0.000um, 83.556um) - (0.032um, 83.844um), layer: M6.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Placement and the tree are as in run 011 (same figures). The route::

    [INFO DRT-0199]   Number of violations = 19270.
    [INFO DRT-0199]   Number of violations = 2567.
    [INFO DRT-0199]   Number of violations = 1349.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (trial, 6 iterations)
     - Run 013
   * - Router markers
     - 1,327
     - 0
   * - Clock latency at the tile pins, extracted, SS (ps)
     - 130.4 (clock wires dropped by the reader)
     - 282.4 (279 after the tree)
   * - Mean clock arrival, extracted, SS (ps)
     - 324.0
     - 509.1
   * - Setup at SS, extracted (ps), TNS
     - -201.8, -176,232
     - -45.2, -76.7
   * - Hold at FF, extracted (ps), TNS
     - -69.2, -18,479
     - -51.4, -41,904
   * - Run time, peak memory
     - 2,671 s, 14.3 GB
     - 2,097 s, 14.5 GB

No clock net lost its parasitics this time (no STA-1652 line in the log).
The setup misses are the register crossing paths (``reg_rdata``,
``core_rdata`` and ``shell_*`` under their maximum delay), a few gather
inputs, the scan inputs in functional mode and ``result_ready``. The
worst of the ``result_ready`` paths after routing met by 1.2 ps. The hold
misses run from the tiles' outputs into spine registers (``start_row``,
the result stage's words) and into the register shell; they are for the
ECO stage's hold repair.

Not run: the ECO stage, fill and GDS, the views, the top's sign-off, flat
timing over both levels, the drop map and the scan simulation of the top.
The tile views used here are those of run 008, so the top must be rebuilt
on the tile of run 012 before any of these.

Correction (run 014). The crossing paths named above as setup misses were
read from the stage report's ``path delay`` group, which lists its worst
paths whether they fail or not. At the tree of run 014 that group has
+742 ps. The database of this run is gone, so its own worst paths were not
read again.
