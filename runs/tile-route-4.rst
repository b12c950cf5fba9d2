.. ============================================================================
.. tile-route-4.rst
.. Bank tile: the lost router patches found, and an ECO that reroutes only
.. the nets it touches
.. ============================================================================

=====================================================
tile-route-4: patches kept, ECO on the touched nets
=====================================================

The ECO stage of tile-route-3 (sections 6 and 7) wrote a database that held
none of the detailed router's patch shapes, so the tile's routing, DRC and
LVS checks failed on thousands of M2 minimum-area and enclosure misses.
This run finds the cause, changes the ECO stage, and reruns it from the
``5_3_route.odb`` of tile-route-3 (commit 4de751f) in a separate build at
8 threads.

1 Cause: extraction rewrites the wires
======================================

A scratch probe read ``5_3_route.odb`` and counted the ``RECT`` entries in
the nets' wires (the router's patches) with ``odb::dbWireDecoder``:

==================================  ========
Step in one session                 Patches
==================================  ========
after ``read_db``                   47,821
after ``check_antennas``            47,821
after ``extract_parasitics``        0
==================================  ========

Extraction rewrites the wires it reads, and the rewritten wires keep no
patch. The ECO stage extracted at its start (``eco.tcl``, for the repair's
parasitics) and again after its route, before it wrote ``5_4_eco.odb``
(``eco_route.tcl``). The main route's stage does not extract, and its
database kept its patches; the two-pass probes of tile-route-3 section 7
wrote their databases without extracting, which is why they kept theirs.
The 2 violations at which the ECO route stopped play no part.

The same cause explains the blow-up of the repair round after the ECO route
(tile-route-3 section 7, 882,948 violations at 40% of the first pass): the
database it started from had been extracted, so every untouched net came
without its patches. A first run of the new incremental ECO, still
extracting at its start, met the same (860,214 violations at 30% of the
first pass) and was stopped.

2 Changes to the ECO stage
==========================

- ``flow/extract.tcl``: extraction of a routed database in a session that
  writes no database. The ECO stage runs it on ``5_3_route.odb`` first and
  reads its SPEF for the repair.
- ``flow/eco_route.tcl`` writes ``5_4_eco.odb`` before it extracts for its
  reports.
- ``flow/eco.tcl`` takes up only the wires of the nets that the repair
  touched (pins added, resized or moved), and no longer every wire of the
  block. A first try stopped twice with ``DRT-1231`` (a scan enable pin of
  an untouched flip-flop beside a new cell without an access point), so the
  signal nets of every standard cell within a row and 1 um of a changed cell
  are taken up too (clock nets only where the repair touched them). The
  route stage still catches ``DRT-1231``, takes up the named pin's net and
  routes again, at most three times; in the first try the second attempt
  in the same session carried the first attempt's violations over, so that
  fallback is not relied on, and it did not fire in the runs below.
- After the resizer's repairs, ``eco.tcl`` sizes up each buffer that still
  drives a slew miss (``place5349/A`` kept its miss through the repair of
  tile-route-3's ECO), and puts a delay cell in front of each scan input
  still under the hold margin. The second step inserted no cell in either
  round below.
- A second round: where the first round's route leaves a miss
  (``eco_route.tcl`` writes ``5_4_eco.misses`` and keeps its extraction),
  the stage repairs and routes the ECO's own layout once more. The tile
  takes two rounds (the default), the slice one.

3 Round 1
=========

The stage ran from ``5_3_route.odb`` with the first round's code as above
(commit of this record, before the round-2 plumbing, which only adds the
round handling): extraction 20 s, repair 77 s, route 2,378 s.

==============================  =============================================
Before (extracted main route)   setup -20.4 ps (TNS -50.1 ps), hold -5.7 ps,
                                23 slew misses
Repair                          22 buffers for slew, 3 cells resized for
                                setup, 320 hold buffers (295 endpoints), 3
                                buffers sized up; 346 cells new, resized or
                                moved
Nets taken up                   3,817 (689 touched by the repair, 3,128
                                more beside the changed cells)
Route                           14,619 violations after the first pass,
                                2,627 after the second, 0 after the 28th
Patches in the database         kept (see section 5)
After (extracted)               setup +1.1 ps, hold -4.1 ps
                                (``rd_addr_q[15]_reg`` to
                                ``rdata_data[202]_reg/SI`` at FF), slew
                                misses at ``wr_data_q[265]_reg/D`` (330.6
                                ps) and ``wr_data_q[56]_reg/D`` (320.2 ps)
==============================  =============================================

A run just before it, without the sizing and delay-cell steps, ended
alike (route 1,907 s, 0 violations; setup +1.3 ps, hold -4.2 ps at the same
scan input, slew misses at ``place5349/A``, 355.1 ps, and at
``wr_data_q[265]_reg/D``, 328.9 ps); the sizing step was added for
``place5349/A``.

The hold miss is new to the route: before it, on the repair's extraction,
the same scan input read +22.4 ps (a scratch session), with 58.6 ps from
clock to QN against 39.1 ps after the route, whose wires on that flip-flop's
output net changed (it was among the nets taken up). The slew misses are
input buffers at the east edge that drive flip-flops near the tile's
middle (about 90 um of wire from a BUFx2).

4 Round 2
=========

Round 2 was run by hand with the committed scripts (``ECO_ROUND=2``), on
the extraction of round 1's ``5_4_eco.odb`` (``extract.tcl``), since round
1 ran before the round plumbing was written.

==============================  =============================================
Repair                          2 buffers for slew (6 nets), 30 hold buffers
                                (30 endpoints, the worst at +8.0 ps after);
                                32 cells new, resized or moved
Nets taken up                   697 (633 beside the changed cells)
==============================  =============================================

Route: 3,384 violations after the first pass, 0 after the 16th (about 30
minutes). After it (extracted): setup +1.3 ps, hold +7.6 ps, one slew miss
at ``wr_data_q[547]_reg/D``, 320.01 ps against 320. The database holds
48,100 patch shapes (the main route: 47,821). Fill, GDS and views followed
(86 s, 5 s, about 20 s a corner); ``make check-scan-tile`` on that
``6_final.odb``: the 6 chains (544 to 545 flip-flops) shift correctly.

5 Sign-off of the two-round layout
==================================

This layout is the one in the build. Its round 1 ran under ``make`` with
the stage's code before the round handling (the same repair and route),
its round 2 by hand with the committed scripts, and the stage's content
signature was then written by hand, so ``make`` reruns no stage; the
committed stage has not yet run both rounds in one ``make`` call.

``signoff run signoff/sbuf_tile.toml -j 6 --record`` (13 minutes): 22
checks pass, 7 do not apply, and:

=============  ==============================================================
Check          Result
=============  ==============================================================
drc            pass on the 57 windows of the 285 that the deck drew (it
               failed only because the pending row was still there)
lvs            pass (the same)
routing        19 M5 spacing misses, each between an SRAM clock climb
               (``sram_climb_0`` to ``_2``, the wide non-default rule) and a
               signal net beside it (``net4628``, ``wr_data[288]`` and
               others), at x = 60.1, 100.5 to 100.7 and 141.1 to 141.2 um
slack          setup -1.1 ps at SS in func, one endpoint (``wr_valid[3]`` to
               ``u_input_data_gate.u_icg/ENA``), where the flow read +1.3
               ps; hold met (+7.8 ps)
electrical     the slew miss at ``wr_data_q[547]_reg/D`` (0.32 ns against
               0.32) in both modes
=============  ==============================================================

Other figures: IR drop 0.44% (VDD), power 61.6 mW, clock skew 61.3 ps,
insertion 268.3 ps, clock slew 50.0 ps, port skew 34.0 ps.

Reading of the routing misses: every one has a climb on one side, and
the climbs were not taken up in either round, so the router laid the new
wires of the nets beside them at the spacing of a plain wire, where the
LEF's table asks more beside a wide one. This was not tested further.

6 Third run of the stage, not kept
==================================

A third run of the whole stage (``make``, both rounds) tried two changes in
``eco.tcl``: the wires of the nets with a wide non-default rule (the four
SRAM clock climbs) taken up whenever a cell changes, and small repair
margins (``repair_design -slew_margin 2 -cap_margin 2``,
``repair_timing -setup -setup_margin 3``), for the 2.4 ps by which sign-off
read the input path worse than the flow.

================  ==========================================================
Round 1           350 cells changed, 3,868 nets taken up (the climbs among
                  them); route 2,063 s, 0 violations; after it setup +6.1
                  ps, hold -3.5 ps, one slew miss (321.4 ps at
                  ``wr_data_q[551]_reg/D``)
Round 2           21 cells changed, 601 nets and the climbs taken up; the
                  route went 8,905 violations after its first pass and then
                  stayed at 5,112 from before its 50th pass to its 64th
                  (shorts, end-of-line and spacing on M2 to M6); after it
                  setup +6.6 ps, hold +1.9 ps, no slew miss
================  ==========================================================

Round 2 left a layout that cannot pass, so both changes were taken out of
``eco.tcl`` again, and the tile of section 5 (two rounds without them)
stands as the tile's layout; its views feed the slice. Why round 2's route
stuck is not known: the same round without the climbs, in section 4,
routed clean. Open for the tile: the 19 M5 spacing misses at the climbs,
the input path at -1.1 ps and the slew miss of 0.01 ps.
