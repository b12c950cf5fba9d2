.. ============================================================================
.. tile-route-9.rst
.. Tile built by make signoff from a clean checkout at c7d5b5f, signed off
.. ============================================================================

=====================================================================
tile-route-9: the tile with its clock-port buffer, from a clean clone
=====================================================================

``make signoff THREADS=14`` ran on a clean clone of commit c7d5b5f, with
an empty build folder, from 07:46 UTC on 2026-12-26. This record is the
tile's part of that run. Against tile-route-8 (4aa994c) the tile's flow
differs in one step: the clock-tree stage puts a BUFx24 4 um inside the
die at the clock port, driving every load the port drove (9a00514,
runs/tile-cts-2); 0d9d914's clock mending is set for
the slice alone. Every flow stage ran at 14 threads. Beside it, from
07:47 to 09:55, ran sign-off checks of slice-route-5's layout at 2 to 3 cores
(runs/slice-route-5, section 4); this commit's ECO stage on a copy of
slice-route-5's route at 6 threads from 07:47 to 08:13, stopped by hand in
its route when the machine's memory ran short (no result is claimed from
it); and 4aa994c's ECO repair on another copy (slice-route-5, section 5),
so the stage times are not the flow's own.

1 Stages
========

=========================  ==========  ==================================
Stage                      Time (s)    Result
=========================  ==========  ==================================
Synthesis                  12          18,051 cells
Floorplan, grid            26
Global placement, scan     88          6 chains of 545 flip-flops
Placement                  38
Clock tree                 209         clock entry: BUFx24 at (176.1,
                                       55.1) um
Global route               477         no overflow
SRAM clock aim             375
Detailed route             2,505       40 passes, 8 markers left (4 M
                                       spacing, 3 end-of-line keep-out,
                                       1 short), peak 17.5 GB
ECO round 1                2,556       extraction 17 s, repair 86 s,
                                       route 2,453 s in two sessions
ECO round 2                1,161       repair 57 s, route 1,104 s
ECO round 3                814         repair 55 s, route 759 s
Final, GDS, views          161         final 99 s, GDS 6 s, views 56 s
=========================  ==========  ==================================

The tile's part took 2 hours 20 minutes, to 10:06 UTC.

2 ECO
=====

=======  ===========  =========================  ===========================
Round    Before       Repair and take-up         Route and after
=======  ===========  =========================  ===========================
1        setup -40.2  58 slew buffers, 7 cells   session 1 stopped at
         ps, hold     resized, 230 hold          DRT-1231 on
         -8.8 ps      buffers, 3 drivers sized;  ``g_bank[1].u_bank.bitmap
                      293 cells changed, 2,350   [174]_reg/SE``; session 2
                      beside them, the 8         ended at 2 markers after
                      markers' nets: 4,063 nets  37 passes; setup -2.9 ps,
                                                 hold -11.4 ps, 3 slew
                                                 misses (worst 406 ps at
                                                 ``wire8286/A``)
2        as above     3 slew buffers, 19 hold    0 violations after 13
                      buffers; 22 cells          passes; setup +5.8 ps,
                      changed: 398 nets          hold +7.6 ps;
                                                 ndr_spacing: ``net4820``
                                                 0.024 um (M5) and 0.054 um
                                                 (M3) from ``sram_climb_2``
3        as above     3 hold buffers; 3 cells    0 violations after 6
                      changed, the 5 rule nets:  passes; setup +6.1 ps,
                      102 nets                   hold +7.4 ps; ndr_spacing:
                                                 none
=======  ===========  =========================  ===========================

3 Clock
=======

The buffer at the port takes the tile's clock pin from 23.5 fF to 3.2 fF
in the fast view (``sbuf_tile_fast.lib``, tile-route-8 against this run).
Sign-off reads a clock latency of 267.0 ps at SS (tile-route-8: 277.2),
skew 53.4 ps (59.4), port skew 23.5 ps (27.1) and clock slew 53.2 ps
(53.7).

4 Sign-off
==========

``make signoff`` ran ``signoff run signoff/sbuf_tile.toml -j 8 --record``
in the background from 10:06 UTC while the slice was built; it took 8.5
minutes. Its verdict, the first PASS inside a ``make signoff``:

  SIGNOFF PASS sbuf_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==================================================
Setup, hold (SS, func)     +6.1 ps, +7.1 ps; hold +8.2 ps TT, +7.4 ps FF
Shift mode                 setup +4.56 ns, hold as func
Routing, DRC, LVS          0 router violations; DRC and LVS pass
IR drop                    0.44% (3.07 mV)
Power                      61.73 mW (SRAMs 53.12 mW)
Cells                      18,051 after synthesis, 21,816 placed, cell area
                           3,186 um2, utilisation 55.5%
Wire                       530,747 um, 382,876 vias
Coverage, mutants          lines and branches 100%, mutants 100% (control
                           90%)
=========================  ==================================================

The figures are in runs/signoff.csv. The picture is
runs/images/sbuf_tile_route9.png (the final database, with fill).
