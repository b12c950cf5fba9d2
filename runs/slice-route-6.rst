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

3 Stopped, and resumed on the same build folder
===============================================

The run was stopped by hand at 13:16 UTC, in the second round's route, to
land within the working time. make deleted the ECO stage's database, as it
does for an unfinished stage. ``make signoff THREADS=14`` was started again
on the same clone and build folder at 13:40 UTC; no stage input had
changed, so make began at the slice's ECO stage, on the routed database of
section 1, and ran the tile's sign-off again beside it (SIGNOFF PASS, 27
checks, the same figures as tile-route-9's). In this second sitting the
probe of section 7 ran beside the final stage and the sign-off (one or two
threads, from 16:05 UTC), and an ECO round with section 7's fix beside
the sign-off (six threads, from 16:23 UTC); they read the build folder
and wrote elsewhere.

At the same thread count the ECO repeated itself exactly: round 1 read the
same figures before and after its repair, changed the same 6,388 nets, its
route's first session stopped at DRT-1231 on the same pin and its second
reached 0 violations through the same counts, and round 1 ended at setup
-5.6 ps (TNS -18.7 ps, 12 endpoints) and hold +4.7 ps, as in section 2.
Round 1's repair took 168 s and its route step 5,195 s with both
sessions and the extraction, peak 33.4 GB.

4 ECO, round 2
==============

=========================  ==================================================
Clock mending              no clock pin over the 66 ps target at SS
Repair                     3 cells resized (1 up, 2 threshold swaps), 1 pin
                           swap and 1 clone for setup, read +12.2 ps
                           (``u_read_cmd.busy[2]_reg/D``); 6 hold buffers
                           (+5.0 ps)
Take-up                    10 cells changed, 116 beside them: 253 nets
Route, session 1           stopped at DRT-1231 on
                           ``g_lane[2].u_ingress.g_entry[2].entry[215]_reg/SE``
                           (net20766; the stopped first sitting had reached
                           the same pin)
Route, session 2           0 violations after 6 passes (1,439, 256, 195, 10,
                           2, 0), peak 30.9 GB; stage 2,691 s
After round 2              setup **-10.2 ps** (TNS -16.0 ps; worst
                           ``rd0_ptr[11]`` to ``u_read_cmd.busy[13]_reg/D``),
                           hold +5.1 ps, no limit miss, no router marker
Round 3                    not run: the slice's settings allow two rounds
=========================  ==================================================

So the second round's route took the estimate of +12.2 ps to -10.2 ps, 4.6
ps worse than before the round. Section 7 gives the cause.

5 Final stage, GDS and sign-off
===============================

The final stage took 271 s and the GDS 12 s. ``signoff run
signoff/sbuf_slice.toml`` (with tile-route-9's run passed to the level
check) ran from 16:01 to about 16:38 UTC: **SIGNOFF FAIL**, 27 checks
passed, clocks failed, slack open.

=====================  ======================================================
Check                  Result
=====================  ======================================================
slack                  OPEN: setup **-9.9 ps** at SS in func (``rd0_ptr[11]``
                       to ``u_read_cmd.busy[13]_reg/D``), 5 of 36,262
                       endpoints, TNS -14.6 ps; setup at TT +73.2 ps and at
                       FF +116.0 ps; output setup +19.0 ps at SS; hold
                       +9.4 ps (SS), +10.2 ps (TT), +5.1 ps (FF); shift mode
                       passes at every corner
clocks                 FAIL only on the pending row ``sbuf_slice:clocks``,
                       under which nothing now fails: every other item
                       passes; clock slew 59.8 ps at TT against 60 (worst
                       ``g_lane[1].u_ingress.cell_data[137]_reg/CLK``, 0 of
                       15,947 pins over; slice-route-4: 92.6 ps on 16 pins);
                       port skew 34.5 ps at SS against 55.6
ir                     PASS: VDD 1.55%, VSS 1.85% (at most 2.5%)
power                  PASS: 288.8 mW at TT on the workload
levels                 PASS against tile-route-9's PASS
drc                    PASS (2,169 s into the run)
routing, lvs, rtl,     PASS
gatesim, mutants,
equiv, bench, goals,
sdc, constrained,
exceptions, and the
rest
=====================  ======================================================

The mutants check kept its known survivor (the ring node's request
synchroniser output inverted), listed in the README as before.

6 The project's own checks
==========================

=====================  ======================================================
check-scan             PASS: the tile's 6 chains and the slice's chains with
                       the tile's, every chain shifting as traced; both bad
                       inputs, on the tile's netlist, fail as they must. This is the first make
                       signoff in which check-scan passes (with 3b1675a's
                       cell models).
check-fourstate        PASS; without resets it fails as it must
check-flat             FAIL: func SS setup -24.3 ps (TNS -122.3 ps), the
                       same input paths into ``u_read_cmd.busy`` (worst
                       busy[13]); func SS hold +9.4 ps; func FF setup +99.5
                       ps, hold +5.1 ps; shift SS and FF pass; the run with
                       a wrong tile instance failed as it must. Reports in
                       runs/flat.
check-metrics          PASS: 13 of 13 (IR sum 2.29%: tile 0.44% + slice
                       1.85%); the run on IR figures over the limit failed
                       as it must
=====================  ======================================================

The make signoff of c7d5b5f thus ran to its end in two sittings on one
build folder (07:46 to 13:16 and 13:40 to 16:50 UTC) and failed on
signoff-slice (the stale clocks row and setup -9.9 ps) and check-flat
(setup -24.3 ps on the same paths).

7 Why the repair's figures did not hold after the routes
========================================================

The ECO times the routed wires from a SPEF read before the repair. The
resizer cannot estimate parasitics again in that session (it logs "no
estimated parasitics"), so a net that a repair move rewires keeps its old
parasitic network, and a load pin that joins a net has no node in it: its
wire counts nothing until the next extraction. A probe on this run's ECO
database, with its own extraction (the same -10.2 ps), ran the ECO's setup
repair at the 12 ps margin twice, in sessions that wrote no database:

- With the default moves, one pin swap on ``_44352_`` (a NAND2 on the
  worst path) took setup from -10.2 to +6.6 ps in one move, and
  ``report_parasitic_annotation`` then named both of its input nets as
  partly unannotated, at exactly the swapped pins. The routed path spends
  106.5 ps from ``wire20400`` through that gate, mostly wire.
- With pin swap, cloning, buffering and buffer removal skipped, 12 cells
  resized (2 up, 10 threshold swaps) took setup from -10.2 to +6.6 ps
  with every driver still annotated.

Both rounds of this run used such moves on these paths: round 1 made 2 pin
swaps (+7.8 ps before its route, -5.6 ps after) and round 2 one pin swap
and one clone (+12.2 ps before, -10.2 ps after). The same input paths ended
slice-route-4 and slice-route-5. The ECO (flow/eco.tcl) now repairs setup
by sizing and threshold swaps alone, and logs the parasitic annotation
after each repair; no make signoff has run it yet.
