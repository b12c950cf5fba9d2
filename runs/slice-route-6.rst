.. ============================================================================
.. slice-route-6.rst
.. Slice built by the third make signoff from a clean checkout (c7d5b5f)
.. ============================================================================

=============================================================
slice-route-6: the slice from a clean checkout, third run
=============================================================

The slice's part of ``make signoff THREADS=14`` on a clean clone of commit
c7d5b5f, from 07:46 UTC on 2026-12-26 (tile-route-9 is the tile's part).
The slice was built on tile-route-9's views and GDS, from 10:06 UTC. Its
flow differs from slice-route-5's (4aa994c) in two ways: each tile's clock
pin gets a driver of its own beside it (9a00514, runs/slice-cts-3), and
the ECO mends clock slew before its repair, repairs setup to a 12 ps
margin, and may run a second round (0d9d914, runs/slice-eco-1). Apart from
the CI runs of 0eaf08e (10:28 to 10:38 UTC) and 56746b4 (12:52 to 13:03
UTC), nothing ran beside the slice's stages.

1 Stages
========

=========================  ==========  ==================================
Stage                      Time (s)    Result
=========================  ==========  ==================================
Synthesis                  25
Floorplan, grid            140
Global placement, scan     407         27 chains of the slice's own
                                       flip-flops (26 on ``clk``, 1 on
                                       ``ring_clk``)
Placement                  192
Chain order by leaf        216
Clock tree                 676         registers from 534.5 to 591.3 ps
                                       (mean 561.7 ps) after 435 delay
                                       buffers; tiles' registers from
                                       -5.1 to +6.8 ps of that mean
Global route               246         no overflow; setup -38.8 ps, hold
                                       -6.5 ps (slice-route-5: -41.0,
                                       -8.7)
Clock aim                  192         (no SRAM at this level)
Detailed route             3,534       0 violations after 8 passes
                                       (27,450, 4,477, 3,331, 123, 18, 8,
                                       8, 0), peak 30.5 GB
=========================  ==========  ==================================

2 ECO, round 1
==============

On the extracted route the slice read setup -55.7 ps (TNS -2,755.9 ps) and
hold -15.0 ps (slice-route-5: -80.6 and -17.8 ps).

=========================  ==================================================
Clock mending              no clock pin needed a buffer; 5 clock drivers
                           sized up
Repair                     15 buffers for slew (18 nets), 85 cells resized
                           for setup (+7.8 ps, short of the 12 ps margin
                           at ``u_read_cmd.busy[13]_reg/D``), 377 hold
                           buffers (+5.0 ps), 10 drivers sized up for slew
Take-up                    473 cells changed, 3,731 beside them: 6,388 nets
Route, session 1           stopped at DRT-1231 on
                           ``u_regs.counter[254]_reg/SE`` after 2 passes
                           (16,509, 1,697), 12:24 UTC
Route, session 2           with that pin's net taken up: 0 violations
                           after 8 passes (16,539, 1,707, 1,162, 90, 25,
                           23, 23, 0), 45 minutes, peak 33.7 GB
After round 1              setup -5.6 ps (TNS -18.7 ps, 12 endpoints;
                           worst ``u_read_cmd.busy[3]_reg/D``, an input
                           path of the kind that slice-route-4 and -5
                           ended on), hold +4.7 ps, no limit miss, no
                           router marker
=========================  ==================================================

3 ECO, round 2
==============

The setup miss called for the second round. Its clock mending found no
clock pin over the 66 ps target at SS. Its repair resized 3 cells, cloned
one and added 6 hold buffers, and read setup +12.2 ps
(``u_read_cmd.busy[2]_reg/D``) before its route, 10 cells changed, 253
nets to route again. Its route had started when the run was stopped.

4 Stopped
=========

The run was stopped by hand at 13:16 UTC, in the second round's route,
to land within the working time. make deleted the ECO stage's database,
as it does for an unfinished stage, so a rerun on the same build folder
starts again from the ECO stage, on the routed database of section 1.
Nothing after the ECO (final stage, GDS, the slice's sign-off,
check-scan, check-fourstate, check-flat, check-metrics) has run in this
build.

Against slice-route-5 at the same point, the global route read 2.2 ps
better setup, the extracted route 24.9 ps better setup before the ECO,
and round 1 left 12 endpoints at -5.6 ps where slice-route-5's one round
left 3 at -6.9 ps. Whether the second round's route keeps its +12.2 ps,
and whether the clock pins pass sign-off's 60 ps at TT, is not known.
