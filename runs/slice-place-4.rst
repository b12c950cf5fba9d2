.. ============================================================================
.. slice-place-4.rst
.. Slice trial on the routed tile's views
.. ============================================================================

=================================================
slice-place-4: slice on the routed tile's views
=================================================

The slice was built from synthesis through global route at commit 8e55583,
at 5 threads in a scratch build, on views written from the first routed tile
of tile-route-2 (its scratch final, before any ECO). It is a trial: the
tile's committed flow does not yet reach its views.

1 Figures
=========

The stages read as below, with estimated parasitics.

==================================  ===================================
Stage                               Figure
==================================  ===================================
Placement                           setup +4.8 ps, TNS 0, 77% area
Clock tree                          registers 549.4 to 595.3 ps (mean
                                    570.0 ps), tiles' registers -7.4 to
                                    +2.1 ps from it, 554 delay buffers
Repair after the tree               setup +0.9 ps, hold +5.3 ps, 15,892
                                    hold cells (HB4xp67), 79% area
Global route, 30 iterations         14 overflowed edges, 40.6 minutes
==================================  ===================================

2 Spine foot
============

Every overflowed edge is horizontal and lies in one column of gcells at
x = 249.7 to 250.2 um, from y = 8.6 to 40.5 um, which is the east side of
the spine's foot in the south band::

   bbox = (249.6600, 39.3300) - (250.2300, 39.9000) on Layer -
   bbox = (249.6600, 21.6600) - (250.2300, 22.2300) on Layer -

This is design-review finding 9 (nets of the east tiles and the south band
crossing the spine's foot). The same netlist on the views after the tile's
clock tree (slice-cts-2) routed without overflow, so the routed views' pins
or the placement they lead to move the crossing. It was not analysed
further, and no detailed route was run.

A later reading of the overflowed database (``5_1_grt_failed.odb`` of this
trial, shapes of VDD and VSS listed by script) found a pair of the top's
M5 straps in exactly that column (VSS at x = 249.79 to 250.01 um, VDD at
250.08 to 250.30 um, from y = 1.1 to 38.9 um), each joined to the M2 rails
by a stacked via at every row, so M3 and M4 landing pads stand every 0.54
um of each strap. Those stacks narrow the horizontal layers in that column,
where the south band's nets cross into the spine. This is a reading, not a
tested cause: by the settings' offset and pitch a pair also stands at the
spine's west edge (x = 179.7 um), where nothing overflowed, and no route has
been run with the straps moved.
