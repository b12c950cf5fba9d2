.. ============================================================================
.. slice-grid-1.rst
.. Slice grid for static drop and maximum metal width
.. ============================================================================

==========================================================
slice-grid-1: slice grid for static drop and metal width
==========================================================

Sign-off of slice-route-2 read a static drop of 7.75% (VSS) and 6.89% (VDD)
against 2.5%, and flagged the maximum width of M6 (802 markers) and M7
(254). This run traced both to the grid above M5 and changed it.

1 Cause
=======

Sign-off gives every layer the kit's sheet resistance, about 0.4 ohm a
square on M5 to M9, so M8 and M9 conduct no better than the layers below
them. The grid of slice-route-2 had M8 and M9 at 2.0 um every 10.8 um a
rail, and no M8 over the tiles. Current from a bump to a tile's centre
therefore ran down the bump's own M9 strap and then sideways through the
tiles' 0.288 um M6 straps, the only horizontal metal there. The analysis
also ties each of a tile's M6 straps at its centre, so a strap's whole
current travelled along M6 to the nearest M9 crossing. The drop was worst
at the tiles' centres (54 mV at ``u_tile_ne``), and 37.5 mV in the south
band's cells, 54 um from the nearest VSS bump row.

The width markers are the pads of the stacked vias. The stack from M5 to M8
filled the whole 2.0 um of M8, so its M6 pads stood 1.93 um tall, and the
stack from M9 to the tiles' M6 made M7 pads 2.0 um wide. The rules allow
0.64 um on both layers.

2 Grids compared
================

Each grid was built in a scratch session on the database that sign-off read
for slice-route-2 (cells and tiles as placed, the grid above the rails
removed and laid again). The drop analysis that sign-off wrote for that run
(its ``ir`` folder, with each cell's power from the same workload) was run
again by hand on each, with only the database and, for E, the feed points
changed. On the grid as built it read 7.67% and 6.88%, against sign-off's
7.75% and 6.89%.

=====  ==========================================================  =========  =========
Grid   Change                                                      VDD        VSS
=====  ==========================================================  =========  =========
A      as built (slice-route-2)                                    6.88%      7.67%
B      M8 over the tiles, joined to their M6 by M7 straps          3.80%      3.75%
       (0.544 um, a pair every 10.8 um)
C      B, with each M7 pair 0.4 um apart astride the tiles'        3.31%      3.55%
       centre lines, and six cut rows in the M5 to M8 stacks
D      C, with M8 and M9 at 1.7 um, the rails interleaved every    1.94%      2.32%
       2.7 um, 1.0 um apart
E      D, each bump feeding the three M9 straps of its rail        1.60%      1.80%
       under its 16 um pad, at three points each
=====  ==========================================================  =========  =========

On E the worst points are a tile's centre (11.2 mV VDD at ``u_tile_nw``,
12.6 mV VSS at ``u_tile_ne``), and the south band's cells read 8.6 mV
(VDD) and 8.7 mV (VSS).

3 Grid committed
================

Grid E is now the slice's grid (``flow/settings/sbuf_slice.tcl``, plan
section 7.3). The M9 straps moved, so the VSS bump columns moved 2.7 um east
to stay on straps of their own rail, and the sign-off configuration lists
nine feed points for each bump. ``pdn.tcl`` gained straps in a macro's grid
and a limit on cut rows; the tile's grid stage writes a byte-identical
database with it. On the slice's grid database the tallest M6 pad is
0.444 um and the widest M7 pad 0.544 um (a script over the supply vias).

4 Slice built to global route on this grid
==========================================

A scratch build of the slice with this grid (the rest of the flow as
committed before it, 6 threads, the tile views of tile-route-4) placed and
globally routed without overflow. The grid stage's supply check passed, and
the new grid left the router slightly more capacity on M6 and M7, since no
stack now stands over the tiles.

=============================  ==================  ==================
Figure                         slice-route-1       this grid
=============================  ==================  ==================
Placed, setup (estimated)      not read            +5.0 ps
After the tree and chains      +0.2 / +5.7 ps      +2.8 / +5.6 ps
Global route overflow          0                   0
M6 / M7 capacity (edges)       898,279 / 915,953   912,440 / 919,835
Global route setup / hold      -28.4 / -10.6 ps    -29.0 / -31.5 ps
=============================  ==================  ==================

That build's aim stage database was then taken through fill and GDS with
its signal nets unrouted, and ``signoff run --only drc,ir`` read it (28
minutes, 6 cores). DRC passes on the 308 windows that the deck drew: no
marker in a rule that stock blocks keep clean, so M6.W.2 and M7.W.2 are gone
(158,171 markers lie in 16 rules that stock blocks break too). The drop
analysis did not run there, since power needs routed nets.

Not run yet: sign-off's IR on a routed layout with this grid. The bumps'
positions are this plan's own; the chip's bump map is not given.
