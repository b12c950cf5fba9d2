.. ============================================================================
.. tile-route-5.rst
.. Tile rebuilt with pins clear of its straps, trial
.. ============================================================================

==================================================
tile-route-5: pins clear of the straps (trial)
==================================================

The slice's route leaves 8 M6 spacing misses where its wires reach tile
pins beside the tile's own straps (slice-route-1 and slice-route-2). This
trial rebuilt the tile from its grid stage in a separate build (8 threads,
on 7 cores beside the slice's route) with four changes, and was stopped in
its detailed route. Two of the changes are kept in the flow, two are not.

1 Changes
=========

=====================================  ===================================  ========
Change                                 Where                                Kept
=====================================  ===================================  ========
Pins a spacing from the straps: the    ``flow/pdn.tcl``                     yes
layer's table spacing beside a strap
of that width plus half a pin, in
place of 0.08 um to the pin's centre
Clock stage nets named apart from      ``flow/clock_blocks.tcl``            yes
their buffers (``clkdelay_net``,
``clktrunk_net_N``, ``clkblock_net_N``)
Repair on the global route (slew,      ``flow/global_route.tcl``            no
setup with 5 ps, hold) before the
SRAM clocks are aimed
ECO: climbs taken up in round 1,       ``flow/eco.tcl``                     no
slew and setup margins of 2 and 3 ps
=====================================  ===================================  ========

2 Results
=========

The closest M6 signal pin to a wide M6 strap moved from 0.065 um
(``wr_data[755]``) to 0.073 um, against the 0.072 um that the table asks.
No pin moved by more than 48 nm, and 451 of 2,162 changed layer.

The placement that followed was not the same, though, and the global route
read much worse than tile-route-4's:

==========================  ==================  ===================  ======================
Stage                       tile-route-4        This trial           With repair on the
                                                                     global route
==========================  ==================  ===================  ======================
After the tree              setup +18.3 ps      +6.8 ps              same
Global route                setup -8.7 ps,      -57.0 ps, hold       +5.1 ps, hold +0.2 ps;
                            hold -6.8 ps        -24.9 ps, 14 slew    79 buffers in 51
                                                misses (up to 445    nets, 28 hold buffers
                                                ps at ``wr_data_q``
                                                registers' inputs)
After the SRAM clock aim    -10.3 ps, -8.1 ps   -46.8 ps, -25.9 ps   not read
==========================  ==================  ===================  ======================

The slew misses sit on input nets that run 120 um from the input buffers at
the east edge to registers placed beside the SRAMs; the placer estimates
them short. The repair on the global route first stopped with EST-0104
when it ran after the SRAM clock aim, in the same session, and ran clean
once it came before the aim.

The detailed route then did not converge as tile-route-4's did. Violations
after each pass:

=============  =====================================================
tile-route-4   13,677, 5,081, 3,580, 1,167, 801 ... 17 at pass 13, 2
               from pass 15, 0 at pass 27
This trial     15,486, 7,069, 5,008, 2,488, 1,955 ... 386 at pass 14,
               363, 1,228, 391, 297, 292, 257, 179, 178, 134, 879 at
               pass 26
=============  =====================================================

It was stopped at pass 26. The first attempt, on the same placement
without the repair on the global route, had reached pass 27 with 3
violations left when the kernel's out-of-memory handler killed it beside
the slice's route (which peaked at 35.3 GB). So the repair's cells and
moves, not the new pins, are the likelier cause of the slow route; the
first attempt's timing after its route was never read.

3 Open
======

The tile of tile-route-4 stays the tile of record. The committed flow now
carries the pin and name changes, so ``make`` rebuilds the tile from its
grid stage, and that rebuild has not run to its end. Its global route reads
-57.0 ps (table above), which the ECO stage must then repair.
