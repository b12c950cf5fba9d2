.. ============================================================================
.. slice-cts-2.rst
.. Slice hold repair with delay cells, and its global route
.. ============================================================================

=================================================
slice-cts-2: slice, delay cells for hold repair
=================================================

The slice's clock-tree stage of slice-cts-1 met hold with 31,345 buffers.
This run took the same placed database (slice-cts-1, on the tile's views
after the tile's clock tree) through the clock-tree stage of commit 8611996
and then the global-route stage, in a scratch build at 7 and 4 threads. The
tile's views are not those of the routed tile, so the figures are estimates
for the structure and the cell count, not for sign-off.

1 Cause
=======

Of the endpoints that one hold-repair call left in slice-cts-1, 1,119 were
data inputs of port registers and 905 were scan inputs, and most of the
repair went to the tiles' inputs, where the tile's timing view asks the top
for 60 ps of hold (plan section 8.2) and the tiles' registers arrive up to
49 ps after the top's mean at FF. The repair used only buffers, because the
platform's list of cells not to use bars every cell named ``*xp*``, which
includes the delay cells HB1xp67 to HB4xp67.

2 Fix
=====

The clock-tree stage now frees the cells that the setting ``hold_cells``
names (``HB*xp67_ASAP7_75t_L`` for the slice) for hold repair only, and
bars them again afterwards. The first call found 16,301 endpoints with hold
violations::

   [INFO RSZ-0046] Found 16301 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14697 hold buffers.
   [INFO RSZ-0046] Found 542 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 547 hold buffers.

All but one of the 15,244 cells are HB4xp67.

3 Results
=========

The two runs compare as below, at estimated parasitics.

==================================  ==================  ==================
Figure                              slice-cts-1         slice-cts-2
==================================  ==================  ==================
Hold cells                          31,345 buffers      15,244, of them
                                                        15,243 HB4xp67
Cells (top's own)                   78,234              67,033
Setup WNS after repair              -8.5 ps             -3.9 ps
Hold WNS after repair               +7.1 ps             +3.9 ps
Area with tiles                     117,274 um2 (79%)   116,544 um2 (79%)
Global route overflow               not run             0
Setup and hold at global route      not run             -77.4 ps (TNS
                                                        -3,428.5 ps),
                                                        -45.4 ps
==================================  ==================  ==================

The global route took 6 minutes and used 38.5% of the derated resources,
with no overflow on any layer (M2 30.2%, M4 50.5%, M7 26.2%). It has no
repair of its own, so its timing shows what an ECO after routing must fix.

4 Not run
=========

Hold meets here at +3.9 ps, short of the 15 ps margin that the setting asks
for. A detailed route was started on this database and stopped before its
first pass ended, to free the cores for the tile. The slice has not been
placed on the views of the routed tile, so this run decides only the repair
cells, not the slice's figures.
