010 ECO stage with the route stage's global-route settings
===========================================================

Level ``orinoco_tile``. The ECO stage of commit 0a69e3f run by hand on a copy
of the route stage's database of run 008 (``5_route.odb`` and its SPEF), so
the input is the same as in run 008 and only the stage differs.

In run 008 the stage's own global route had no layer adjustment. Its guides
used every M2 track, and the full reroute that followed the router's stop
on DRT-1231 stalled at 133 markers. The stage now sets the route stage's
adjustment of 0.25 on M2 to M6 and runs ``pin_access`` before the global
route.

The repair itself was the same kind as in run 008 (setup by threshold swap
and upsizing, hold by buffers with 8 ps of margin)::

    [INFO RSZ-0051] Resized 56 instances: 3 up, 0 up match, 0 down, 53 VT
    [INFO RSZ-0032] Inserted 437 hold buffers.
    eco: 0 nets lose their wires here, 1739 signal nets to route

The incremental route of the 1,739 touched nets did not stop on a pin
without an access point this time, and converged to no violation in seven
iterations (2,719, 239, 130, 4, 2, 2, 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 ECO
     - Run 010 ECO
   * - Setup WNS at SS
     - -0.2 ps
     - +6.0 ps
   * - Hold WNS at FF
     - +0.5 ps
     - +1.1 ps
   * - Router markers after the last iteration
     - 133
     - 0
   * - Route of the stage
     - incremental, stopped; full, 64 iterations
     - incremental, 7 iterations
   * - Insertion min / mean / max at SS
     - 189.6 / 215.6 / 259.4 ps
     - 190.1 / 216.1 / 259.6 ps
   * - Cells, utilization
     - 60,059, 61.6%
     - 60,060, 61.6%

This database was not finished, and the sign-off of the tile and the top of
this pass rest on run 008. The next build of the tile through make uses
this stage.
