024 Leaf buffers of the top's clock tree
========================================

Release 1.0 left two H-tree branch buffers of the tap
``clock_tap_flops_3_south_east`` about 70 um from eight and five registers
of result port 5 (89.6 ps of clock slew at TT after routing, run 020), and
its third ECO stage mended that by splitting the leaves. This run found the
cause in ``flow/orinoco_spmv/clock.tcl`` and changed the tree there
(commit 0d72b7f).

Cause
-----

The clock script connected the registers straight to the tap nets and
left the clustering to ``clock_tree_synthesis``. The tree builder clustered
only nets of about 200 sinks or more (a tap of 211 sinks was clustered,
taps of 175 and fewer were not). Below that size the buffers of its last
branch level drove the registers directly from wherever the branch lay.
On a top placed from release 1.0's flow::

   clkbuf_4_13_0 (tap flops_0_south_west) at (64.2, 123.3) um
     drives tile_gather_data[120]$_DFF_P_/CLK at (10.7, 123.5) um, 53.8 um away

Two more faults added to it. A tap group of fewer than 16 sinks joined its
sibling across the column even where that lay a column quarter away, which
is how the 13 registers at x = 508 to 512 um of run 020 came to a tap at
581 um. Registers behind a clock gate were cut into slices of 32 taken
from west to east, not into compact groups.

Fix
---

The clock script now places a leaf buffer at the centre of every group of
at most 30 registers or clock gates within 30 um (width plus height), under
the taps and behind each gate's own buffer, and gives the tree builder the
tap nets with their leaves alone. A small tap group joins the group whose
nearest pin lies within 30 um, or else keeps its own tap. The stage stops
when any register or gate clock pin lies more than 36 um from its driver;
that check failed on the old leaf structure (69.9 um) and on oversized
leaves (147.4 um) in trials.

Figures on a provisional top
----------------------------

The trials ran on a top placed at 160a3f0 on tile views written from the
tile's clock tree stage (placement parasitics), so insertion figures are
estimates. Nothing was routed or extracted. Figures marked GRT are on a
global-route estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 160a3f0 tree
     - 0d72b7f tree
   * - farthest clock pin from its driver
     - 53.8 um
     - 21.7 um
   * - worst register clock slew at TT, GRT
     - 79.4 ps (89 pins over 50 ps)
     - 34.8 ps (none over 50 ps; SRAM clock pins 39.4 ps)
   * - worst register clock slew at SS, GRT
     - 80.0 ps (139 pins over 50 ps)
     - 38.0 ps (SRAM clock pins 44.9 ps)
   * - largest insertion over both levels at SS, GRT
     - 574.4 ps
     - 582.3 ps
   * - hold buffers of the tree stage
     - 2,091
     - not read at this leaf size

A trial with at most 24 sinks a leaf gave 33.9 ps of worst slew at TT but
597.9 ps of insertion at SS on the global-route estimate: the arms to the
east tiles came out up to 26.8 ps later than those to the west tiles, while
the trims had balanced them on the placement estimate within 0.7 ps. That
trial was not taken, because a detailed route added about 9 ps to the
estimate in release 1.0 and would take it over the 600 ps limit.

Hold buffers of the tree stage
------------------------------

The tree stage's hold repair takes about 2,100 buffers with either tree
(2,091 and 2,118 on the provisional top, 2,178 in run 022). 1,734 of them
sit on the 384 gather registers of tiles 0 and 4, all 192 data bits of
each, at the west edge about 13 ps of wire from their input ports. Before
the repair they miss hold at FF by up to 56.5 ps (median 31.6 ps). On
``tile_gather_data[850]`` (-56.3 ps) the input's reference register clock is
taken early with the 0.95 derate and the capture clock late with 1.05, with
no common-path credit, which costs 37.0 ps on about 370 ps of insertion at
FF. The skew between the two registers (same tap) adds 18.8 ps, against
13.1 ps of data path, 8 ps of uncertainty and 5.5 ps of hold time. With no
skew at all the path would still miss by about 37 ps, about three buffers
a register. The tree cannot take that out without clocking these registers
about 40 ps early at FF, which the skew limit over both levels does not
allow. The gather registers of tiles 1 and 5, with longer port wires, pass
at +26 to +80 ps. Run 019's record named the large taps as the cause; the
registers that need the buffers lie in the column-0 taps.

Not checked
-----------

No flat timing of the new tree. After routing (run 027) its worst
register clock slew is 40.3 ps at SS and 38.5 ps at FF on the route
stage's extraction, and the top's first ECO round split no clock leaf. The insertion figures rest on the tile's placed
view. The scan restitch reads a register's clock source through at most
32 cells (``clock_source`` in ``flow/lib/scan.tcl``), so a tree with longer
chains of trim buffers would break it; the present tree stays within it.
