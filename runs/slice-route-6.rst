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
the CI run of 0eaf08e (10:28 to 10:38 UTC), nothing ran beside the slice's
stages.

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
Route, session 2           with that pin's net taken up, from 12:24 UTC
=========================  ==================================================

3 State when this record was written
====================================

The ECO's route was in its second session at 12:55 UTC, when this was
written. The run is stopped by hand to land within the working time,
before its ECO stage writes its database; make deletes an unfinished stage's database,
so a rerun on the same build folder starts again from the ECO stage, on
the routed database of section 1. Nothing after the ECO's first route
session (ECO rounds, final stage, GDS, sign-off, check-scan,
check-fourstate, check-flat, check-metrics) has run in this build.
