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

3 Probes of the spine foot
==========================

Two scratch runs read this trial's clock-tree database (``4_cts.odb`` of
the same scratch build), changed only the top's M5 grid in the south band
(below y = 43 um), and ran the flow's global route with its settings (30
congestion iterations, 0.25 on M2 to M7) at 6 threads. Nothing else was
changed, and no placement was redone.

=====================================  ============  ==============
Change to the M5 grid                  Overflow      Iterations
=====================================  ============  ==============
None (this trial, above)               14 edges      30, not done
Pair at x = 249.79 to 250.30 and its
via stacks removed (590 shapes)        0             16
Every south-band M5 strap and the
vias on its column moved 2.7 um east
(30,124 shapes), as an offset of 4.2
in place of 1.5                        0             16
=====================================  ============  ==============

So the pair of straps with via stacks at every row on the spine's east
edge is the cause of the overflow in this trial. The committed settings
take the M5 offset of 4.2 um, which puts each spine edge halfway between
two pairs. The probes moved only the south band's shapes; the committed
grid moves the straps of the whole top, and its global route is the test.
