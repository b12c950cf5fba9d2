.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its own where it changed the plan or the flow. Timing is setup at
SS with 5% OCV and 33 ps of uncertainty. Before the clock tree the clocks are
ideal and hold is not judged. Figures that rest on the SRAM's typical-only
view are estimates.

Thread counts: every OpenROAD stage of the flow sources flow/platform.tcl,
which set 8 threads after the command line's ``-threads`` had set its own
count, until the fault was found in slice-route-3 (whose route logged 12
threads, then 8). So every flow stage in these records ran at 8 threads; a
record that names another count for a flow stage gives what the command
line asked, not what ran. platform.tcl now leaves the count to the
command line. tile-route-7 and slice-route-4, made by ``make signoff``
from a clean checkout, ran at 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - tile-place-1
     - sbuf_tile
     - 13ad290
     - Detailed placement
     - +24.8
     - 0
     - not judged
     - not routed
     - not routed
     - 14,365 (55%)
   * - tile-groute-1
     - sbuf_tile
     - 13ad290
     - Global route (trial)
     - not read
     - not read
     - not judged
     - 10,791
     - not routed
     - 14,365
   * - slice-place-1
     - sbuf_slice
     - 13ad290
     - Detailed placement
     - -409.1
     - -7,718
     - not judged
     - not routed
     - not routed
     - 114,826 (77%)
   * - slice-place-1, re-timed
     - sbuf_slice
     - 13ad290
     - Detailed placement, allowance for tile insertion
     - -3.9 (estimate)
     - not read
     - not judged
     - not routed
     - not routed
     - 114,826 (77%)
   * - slice-place-2
     - sbuf_slice
     - 13ad290
     - Detailed placement, views of the placed tile
     - -1,447.3
     - -204,713
     - not judged
     - not routed
     - not routed
     - 114,779 (77%)
   * - slice-place-3
     - sbuf_slice
     - bd1766b
     - Detailed placement, views of the tile after its clock tree
     - +3.1
     - 0
     - not judged
     - not routed
     - not routed
     - 114,760 (77%)
   * - tile-cts-1
     - sbuf_tile
     - 57820d2
     - Clock tree, SRAM clock buffers, hold repair
     - +2.7 (placement parasitics)
     - 0
     - +5.1 ps, 2,516 hold buffers
     - not routed
     - not routed
     - 14,563 (56%)
   * - tile-groute-2, trials a to f
     - sbuf_tile
     - 223bfde to 57820d2
     - Global route trials, 5 iterations
     - not read
     - not read
     - not read
     - 42,060 to 86
     - not routed
     - 14,553 to 14,563
   * - tile-groute-2
     - sbuf_tile
     - 57820d2
     - Global route, 30 iterations
     - -117.8 (reset fanout)
     - not read
     - -40.5 ps
     - 0
     - not routed
     - 14,563 (56%)
   * - tile-route-1, clock tree
     - sbuf_tile
     - 7d159cd
     - Clock tree and repair, tile reset stage
     - +7.7 (placement parasitics)
     - 0
     - +4.9 ps, 2,466 hold buffers
     - not routed
     - not routed
     - 14,572 (56%)
   * - tile-route-1, global route
     - sbuf_tile
     - 7d159cd
     - Global route, 30 iterations, no repair
     - -61.1
     - -153.4
     - -55.1 ps
     - 0
     - not routed
     - 14,572 (56%)
   * - tile-route-1, detailed route
     - sbuf_tile
     - 7d159cd
     - Detailed route, three passes (still running)
     - not read
     - not read
     - not read
     - 0
     - 11,039
     - 14,572 (56%)
   * - tile-route-1, trial
     - sbuf_tile
     - 7d159cd with density 0.45 and higher adjustments (not committed)
     - Global route, 30 iterations
     - +22.0 after the clock tree
     - 0 after the clock tree
     - +5.0 ps after the clock tree
     - 15
     - not routed
     - not read
   * - slice-cts-1 (stock tree)
     - sbuf_slice
     - bd1766b
     - Clock tree and repair
     - -2.3
     - -2.3
     - -101.7 ps (FF)
     - not routed
     - not routed
     - 116,443 (79%)
   * - slice-cts-1
     - sbuf_slice
     - b4bb15f
     - Clock tree, repair, static IR drop (2.33% VDD)
     - -8.5
     - -29.9
     - +7.1 ps (FF)
     - not routed
     - not routed
     - 117,274 (79%)
   * - slice-cts-2
     - sbuf_slice
     - 8611996 (scratch)
     - Clock tree with delay cells for hold, global route
     - -77.4 at global route
     - -3,428.5
     - +3.9 ps after repair, 15,244 hold cells
     - 0
     - not routed
     - 116,544 (79%)
   * - tile-route-2, first route
     - sbuf_tile
     - e21540b
     - Detailed route, 64 passes
     - +0.8 (extracted)
     - 0
     - -90.8 ps (FF)
     - 0
     - 5 (router)
     - 14,521 (56%)
   * - tile-route-2, first sign-off
     - sbuf_tile
     - c3cda51 (scratch, no ECO)
     - Fill, GDS, views, full sign-off
     - -18.5
     - -18.5
     - -90.8 ps (FF)
     - 0
     - 0 (signoff drc), 3 Rect_Only
     - 14,521 (56%)
   * - tile-route-2, second route
     - sbuf_tile
     - bf14d8f, 4b45fcb
     - Detailed route, 64 passes; ECO stopped
     - +5.0 (extracted)
     - 0
     - -68.6 ps (FF); -20.4 after 9,826 buffers
     - 0
     - 3; ECO route 36,200 after 3 passes
     - 14,521 (56%)
   * - tile-route-3
     - sbuf_tile
     - a1b8b07
     - Detailed route, 27 passes; ECO started
     - -20.4 (extracted, before the ECO)
     - -50.1
     - -5.7 ps (FF, extracted, before the ECO)
     - 0
     - 0 (router)
     - 14,430 (55%) after the tree
   * - slice-place-4
     - sbuf_slice
     - 8e55583 (scratch)
     - Placement, clock tree, global route on routed tile views
     - +0.9 after the tree
     - 0
     - +5.3 ps, 15,892 hold cells
     - 14 (spine foot)
     - not routed
     - 116,587 (79%)
   * - tile-route-3, ECO and sign-off
     - sbuf_tile
     - 6e9138d, 4de751f
     - ECO route (64 passes), fill, GDS, views, full sign-off
     - +0.4 (sign-off, SS)
     - 0
     - -5.3 ps (sign-off, FF, one scan input)
     - 0
     - 2 (router); sign-off fails: router patches lost
     - 14,455 (55%)
   * - slice-place-5 (runs A and B)
     - sbuf_slice
     - 932597c, 2f14ec9
     - Placement, clock tree, global route on the tile's ECO views
     - -1.1 after the tree
     - -1.5
     - -10.1 ps, 15,886 hold cells
     - 410 edges, 548 tracks (spine foot, run B)
     - not routed
     - 116,599 (79%)
   * - tile-route-4
     - sbuf_tile
     - ae2f11e
     - Two-round ECO (touched nets only), fill, GDS, views, full sign-off
     - -1.1 (sign-off, SS, one input path)
     - -1.1
     - +7.8 ps (sign-off, FF)
     - 0
     - 0 (router); sign-off: 19 M5 spacing at the SRAM clock climbs, DRC and LVS pass
     - 14,457 (55%)
   * - tile-route-4, third ECO run (not kept)
     - sbuf_tile
     - ae2f11e plus a change not kept (climbs taken up, 3 ps setup margin)
     - Two-round ECO
     - +6.6 (extracted)
     - 0
     - +1.9 ps (extracted)
     - 0
     - 5,112 (router, round 2 stuck)
     - 14,457 (55%)
   * - slice-route-1
     - sbuf_slice
     - 5dbd7f5 (separate build, earlier tile views)
     - Chains by clock leaf, global route, detailed route
     - -62.1 (extracted, before any ECO)
     - -4,262.4
     - -24.8 ps (extracted, before any ECO), 4,250 hold cells
     - 0
     - 8 (router, M6 at tile pins)
     - 115,413 (78%)
   * - slice-route-2
     - sbuf_slice
     - ec67a21 (main build, tile views of tile-route-4)
     - Detailed route; ECO stopped; sign-off on the routed layout (scratch)
     - -57.1 (sign-off, nets renamed)
     - -2,473
     - -6.5 ps (sign-off, FF, nets renamed)
     - 0
     - 8 (M6 at tile pins); drc: M6.W.2 and M7.W.2 in the grid
     - 115,342 (78%)
   * - tile-route-5 (trial, stopped)
     - sbuf_tile
     - ec67a21 plus pins, names, repair on the global route, ECO margins
     - Detailed route, stopped at pass 26
     - +5.1 (global route, after its repair)
     - 0
     - +0.2 ps (global route)
     - 0
     - 879 at pass 26 (router)
     - 14,472 (56%)

   * - tile-route-6
     - sbuf_tile
     - 01a579d to 63ce520 (main build)
     - Two-round ECO, fill, GDS and views; full sign-off
     - -1.07 (sign-off; the flow read +15.7)
     - -1.07
     - +7.0 ps (sign-off, FF)
     - 0
     - 8 at sign-off (the route's 5, 3 M5 spacing beside a climb); drc passes
     - 14,508 (56%)
   * - slice-grid-1 (trial)
     - sbuf_slice
     - b08d335 plus the new grid (scratch, tile views of tile-route-4)
     - Global route
     - -29.0 (global route)
     - -414
     - -31.5 ps (global route)
     - 0
     - not routed
     - 114,685 (77%)
   * - slice-route-3
     - sbuf_slice
     - ef5ab4d (main build, tile views of tile-route-6, new grid); ECO
       scripts of f3a4778
     - Detailed route; ECO stage failed; sign-off on the routed layout
       before any ECO (final stage by hand)
     - -78.0 (sign-off)
     - -5,495
     - -13.6 ps (sign-off, FF)
     - 0
     - 0 (route); sign-off routing and drc pass
     - 115,382 (78%)
   * - tile-route-7
     - sbuf_tile
     - 8d4fe9b (``make signoff`` from a clean checkout, 14 threads)
     - Two ECO rounds, fill, GDS and views; full sign-off
     - +4.2 (sign-off; the flow read +5.3)
     - 0
     - +4.3 ps (sign-off)
     - 0
     - 0 (router); 3 M5 spacing beside a climb at sign-off; drc passes
     - 14,491 (56%)
   * - slice-route-4
     - sbuf_slice
     - 8d4fe9b (``make signoff`` from a clean checkout, 14 threads, tile
       views of tile-route-7)
     - ECO (one round, two route sessions), fill, GDS; full sign-off
     - -5.1 (sign-off; the flow read -4.0)
     - -5.1
     - +0.4 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 115,460 (78%)
   * - tile-route-8
     - sbuf_tile
     - 4aa994c (``make signoff`` from a clean checkout, 14 threads)
     - Three ECO rounds, fill, GDS and views; full sign-off: PASS
     - +4.9 (sign-off; the flow read +5.3)
     - 0
     - +7.2 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 14,491 (56%)
   * - slice-route-5
     - sbuf_slice
     - 4aa994c (``make signoff`` from a clean checkout, 14 threads, tile
       views of tile-route-8)
     - ECO (one round, three route sessions), fill, GDS; sign-off stopped
       after a few minutes
     - -6.9 (flow, after the ECO; -80.6 before it)
     - -14.3
     - +4.1 ps (flow, after the ECO)
     - 0
     - 0 (router)
     - 115,494 (78%)
   * - slice-eco-1
     - sbuf_slice
     - 0d9d914's ECO on slice-route-4's routed database (scratch build, 6
       threads)
     - ECO round 1 routed; round 2 repaired, its route stopped for memory
     - -6.4 (flow, after round 1; scan output path)
     - -6.4
     - +0.3 ps (flow, after round 1)
     - 0
     - 0 (router, round 1)
     - 115,445 (78%)
   * - tile-cts-2
     - sbuf_tile
     - 9a00514's clock-tree stage on tile-route-7's placed database
       (scratch build, 2 threads)
     - Clock tree and repair, with a buffer at the clock port
     - +6.6 (estimated)
     - 0
     - +5.5 ps (estimated)
     - not routed
     - not routed
     - not read
   * - slice-cts-3
     - sbuf_slice
     - 9a00514's clock-tree stage on slice-route-4's placed database
       (scratch build, 3 threads)
     - Clock tree and block drivers; stopped during repair for memory
     - not read
     - not read
     - not judged
     - not routed
     - not routed
     - not read
   * - tile-route-9
     - sbuf_tile
     - c7d5b5f (``make signoff`` from a clean checkout, 14 threads)
     - Clock-port buffer, three ECO rounds, fill, GDS and views; full
       sign-off: PASS
     - +6.1 (sign-off; the flow read +6.1)
     - 0
     - +7.1 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 14,475 (56%)
   * - slice-route-6
     - sbuf_slice
     - c7d5b5f (``make signoff`` from a clean checkout, 14 threads, tile
       views of tile-route-9; resumed at the ECO on the same build folder)
     - Two ECO rounds, fill, GDS; full sign-off: FAIL (slack open; clocks
       only on a stale pending row)
     - -9.9 (sign-off; the flow read -10.2, and -55.7 before the ECO)
     - -14.6
     - +5.1 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 115,417 (78%)
   * - slice-eco-2
     - sbuf_slice
     - 88db1a0's ECO as a further round on slice-route-6's ECO database
       (scratch build, 6 threads); sign-off from 4ac49df
     - One sizing-only ECO round, final stage, GDS; full sign-off:
       PASS
     - +0.6 (sign-off; the flow read -0.5)
     - 0
     - +5.0 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 115,417 (78%)
   * - slice-route-7
     - sbuf_slice
     - 88db1a0 (``make signoff`` at 8 threads on a copy of slice-route-6's
       build folder, so its stages through the detailed route are
       slice-route-6's; sign-off from 0bea680)
     - Two ECO rounds with the sizing-only setup repair, fill, GDS; full
       sign-off: OPEN (slack)
     - -8.5 (sign-off; the flow read -9.6, and +11.8 before round 1's
       route)
     - -8.6
     - +4.9 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 115,418 (78%)
   * - slice-route-7, section 7
     - sbuf_slice
     - 360d14b's resistance-aware ECO route as round 1 on slice-route-6's
       route (scratch build, 10 threads); final stage and GDS at f2f30c9
     - One ECO round, fill, GDS; sign-off's slack check alone: all timing
       items pass
     - +10.0 (sign-off's slack check; the flow read +10.0, and +11.8
       before the route)
     - 0
     - +3.7 ps (sign-off)
     - 0
     - 0 (router); the other checks not run
     - 115,417 (78%)
   * - slice-route-8
     - sbuf_slice
     - 37acc71 (``make signoff`` at 14 threads on a copy of slice-route-7's
       build folder, so its stages through the detailed route are
       slice-route-6's; sign-off from 51a4386)
     - One ECO round with resistance-aware layer assignment, fill, GDS;
       full sign-off: **PASS**; every own check passes
     - +10.0 (sign-off; the flow read +10.0, and +11.8 before the route)
     - 0
     - +3.7 ps (sign-off)
     - 0
     - 0 (router); sign-off routing and drc pass
     - 115,417 (78%)
   * - slice-route-9
     - sbuf_slice
     - c9a6f65 (``make signoff`` from an empty build folder, 14 threads,
       stage inputs of 37acc71; tile stages repeat tile-route-9's figures,
       tile sign-off PASS)
     - ECO round 1 route, stopped by hand in its second session
     - -50.9 at global route; -49.1 before the ECO, +12.6 after its repair
       (not routed)
     - -1,890.2 before the ECO
     - -14.5 ps before the ECO, +5.0 ps after its repair
     - 0
     - 0 after 9 passes (detailed route)
     - 115,386 (78%) at global route

Records:

- `tile-place-1 <tile-place-1.rst>`_
- `slice-place-1 and slice-place-2 <slice-place-2.rst>`_
- `slice-place-3 <slice-place-3.rst>`_
- `tile-cts-1 <tile-cts-1.rst>`_
- `tile-groute-2 <tile-groute-2.rst>`_
- `tile-route-1 <tile-route-1.rst>`_
- `slice-cts-1 <slice-cts-1.rst>`_
- `slice-cts-2 <slice-cts-2.rst>`_
- `tile-route-2 <tile-route-2.rst>`_
- `slice-place-4 <slice-place-4.rst>`_
- `tile-route-3 <tile-route-3.rst>`_
- `slice-place-5 <slice-place-5.rst>`_
- `tile-route-4 <tile-route-4.rst>`_
- `slice-route-1 <slice-route-1.rst>`_
- `slice-route-2 <slice-route-2.rst>`_
- `tile-route-5 <tile-route-5.rst>`_
- `slice-grid-1 <slice-grid-1.rst>`_
- `tile-route-6 <tile-route-6.rst>`_
- `slice-route-3 <slice-route-3.rst>`_
- `tile-route-7 <tile-route-7.rst>`_
- `slice-route-4 <slice-route-4.rst>`_
- `tile-route-8 <tile-route-8.rst>`_
- `slice-route-5 <slice-route-5.rst>`_
- `slice-eco-1 <slice-eco-1.rst>`_
- `tile-cts-2 <tile-cts-2.rst>`_
- `slice-cts-3 <slice-cts-3.rst>`_
- `tile-route-9 <tile-route-9.rst>`_
- `slice-route-6 <slice-route-6.rst>`_
- `slice-eco-2 <slice-eco-2.rst>`_
- `slice-route-7 <slice-route-7.rst>`_
- `slice-route-8 <slice-route-8.rst>`_
- `slice-route-9 <slice-route-9.rst>`_ (and the tile's stages of that run)

Testbench records:

- `fill-check-1 <fill-check-1.rst>`_: fill counts against bitmaps in every
  RTL run of the slice's bench
