.. ============================================================================
.. slice-route-3.rst
.. Slice on the rebuilt tile's views with the new grid: route, ECO, sign-off
.. ============================================================================

==============================================================
slice-route-3: slice on tile-route-6's views, with the new grid
==============================================================

``make slice-gds THREADS=12`` in the main build, from the committed flow at
ef5ab4d, rebuilt the slice from synthesis on the views of tile-route-6 and
with the grid of slice-grid-1. Every stage logged 12 threads and then 8:
``flow/platform.tcl`` set 8 threads after the command line's count, so all
stages ran at 8 (fixed afterwards in 1c5fb46; runs/README.rst says the
same of the earlier records). ``make`` signs a stage's inputs when it
reaches the stage, so the ECO stage ran with ``eco.tcl`` and
``eco_route.tcl`` as of f3a4778 (parasitics read before the constraints,
and a router marker that calls for another round); the scan flip-flop
size-up of 7ba6853 came after its session had started.

1 Stages to the route
=====================

=========================  =================================================
Placement                  setup +3.7 ps (estimated)
Clock tree                 setup +2.1 ps, hold -85.3 ps before the chains
Chains by clock leaf       12,250 scan inputs relinked, hops across leaves
                           12,314 before and 1,387 after; 4,287 hold
                           buffers; setup -5.2 ps, hold +6.6 ps
Global route               no overflow (327 s); setup -32.5 ps (TNS
                           -1,078.9 ps), hold -12.5 ps; 115,382 um2 (78%)
SRAM clock aim             no change in slack
=========================  =================================================

The worst path on the global route runs from the input ``rd2_ptr[10]`` to
``u_read_cmd.busy[2]_reg``. The input delay counts from the registers' mean
arrival (580.3 ps) and the capturing register is clocked at 510.8 ps, so
the path loses 69.5 ps to the tree before its own 407 ps of buffers and
gates.

2 Detailed route
================

0 violations after 8 passes (19,548 after the first, 4,305 after the
second), 5,090 s, peak 27.2 GB, 1,338,237 um of wire. slice-route-2's route
on tile-route-4's views ran 49 passes and kept 8 M6 spacing misses at four
tile pins beside the tile's straps; the rebuilt tile keeps its pins a table
spacing from the straps, and none is left.

On the flow's extraction before the ECO: setup -78.0 ps (TNS -5,507.0 ps,
``u_matcher.g_bank[7].count[2]_reg``), hold -13.6 ps, and 25 slew misses
(worst 375.7 ps at ``u_spine_command.data_out[86]_reg/D``).

3 ECO stage, failed
===================

==============================  =============================================
Slew repair                     16 buffers in 21 nets, 2 resized; 2 drivers
                                sized up after it; one AO22x1 driver left
                                (not in the size-up list)
Setup repair                    88 resized (19 up, 69 by threshold
                                voltage), 2 pin swaps: +4.0 ps before the
                                route
Hold repair                     218 buffers: +5.0 ps before the route
Clock slew                      3 clock buffers sized up
Cells changed                   310, and 2,606 cells beside them
Nets taken up                   4,639 (19,425 in slice-route-2's stage)
==============================  =============================================

The route stopped twice with DRT-1231, at the scan enable pins of
``g_lane[2].u_ingress.cell_data[14]_reg`` and
``g_lane[0].u_ingress.g_entry[0].entry[167]_reg``. A probe read both
flip-flops in the main route's database and in the ECO's: neither was
moved or resized, and all their nets were routed. The stage's retry took
up the named net's wires and routed again in the same session. The third
attempt read 21,655 violations after its first pass, then 11,456, 11,076,
10,307, 10,284 and 10,276 from the sixth pass on; passes 6 to 40 each took
under a second and changed nothing. Its markers: 4,692 shorts, 3,290 M2
end-of-line keep-out, 1,281 metal spacing, 560 end-of-line spacing, 337
cut spacing and 116 cut shorts. The extraction after it read setup
-15.5 ps (``rd3_ptr[9]`` to ``u_read_cmd.collision[3]_reg``, the input
path of section 1) and hold +0.1 ps.

The stage then failed with STA-0341 (incomplete command at end of file):
``eco_route.tcl`` had been edited while the session was still reading it,
and ``make`` deleted the ECO's database. The edit is the change below.

Changes committed from this run:

- Each attempt after DRT-1231 is now a session of its own
  (``flow/eco_route.sh``), which reads the ECO's database again and takes
  up the wires of the nets named so far, at most six sessions (9e07014).
  It has not run on a DRT-1231 stop yet.
- ``flow/platform.tcl`` no longer sets the thread count (1c5fb46).

4 Final stage and GDS on the routed database (scratch)
======================================================

So that the slice has a sign-off run on a routed layout with the new grid
and the rebuilt tile, the main route's database (``5_3_route.odb``, 0
violations) was copied to ``5_4_eco.odb`` and the committed final stage
(``final.tcl``) and the GDS commands of the Makefile were run on it by
hand. The flow's timing there: setup -78.0 ps, hold -13.6 ps, as before
the ECO. This layout has no ECO, so its timing and slew misses stand as in
section 2.

.. figure:: images/sbuf_slice_route3.png

   The slice routed on tile-route-6's views, before any ECO, after fill
   (slice-route-3, ef5ab4d flow)

5 Sign-off on the routed layout before any ECO
==============================================

``signoff run signoff/sbuf_slice.toml -j 8`` (signoff 1.6d) on the layout
of section 4, with tile-route-6's run for the check levels, 2,125 s. Not
recorded in runs/signoff.csv, since the layout did not come from ``make``.

==============================  =============================================
Verdict                         FAIL: 22 checks pass; routing, ir and drc
                                fail only because their pending rows no
                                longer match a miss (the rows are removed)
Passing                         lock, size, placement, design, structure,
                                coverage, grid, bench, equiv, crossings,
                                macros, parasitics, corners, rtl, gatesim,
                                power, lvs, exceptions, constrained, sdc,
                                mutants, goals
routing                         no marker (the M6 spacing misses of
                                slice-route-2 are gone)
drc                             no judged marker on 308 of 1,540 windows
                                (the M6.W.2 and M7.W.2 markers of
                                slice-route-2 are gone)
ir                              1.55% on VDD and 1.85% on VSS, against 2.5%
                                (slice-route-2: 6.89% and 7.75%)
power                           289.6 mW
slack                           setup -78.0 ps at SS
                                (``u_read_cmd.busy[15]_reg`` to
                                ``u_matcher.g_bank[7].count[2]_reg/D``, 180
                                endpoints), output setup -15.8 ps
                                (``u_tile_nw/scan_out[3]`` to
                                ``scan_out[42]``, 3 endpoints), hold
                                -13.6 ps at FF (75 endpoints), -10.8 ps at
                                SS (``scan_in[23]``, 2) and -7.0 ps at TT
                                (``ig3_valid``, 8)
electrical                      25 slew misses at SS, worst 375.7 ps at
                                ``u_spine_command.data_out[86]_reg/D``
clocks                          slew 81.4 ps at TT on 25 of 15,947 clock
                                pins (``u_spine_command`` registers)
levels                          the tile's run says FAIL (tile-route-6,
                                section 5)
record                          no row for the slice in runs/signoff.csv
==============================  =============================================

6 The project's own checks
==========================

On tile-route-6 and this section's layout (the sign-off folders of both
runs):

- ``make check-scan``: the tile's 6 chains and the slice's 51 chains shift
  correctly, and both bad inputs fail as they must.
- ``make check-metrics``: 13 of 13 pass. SLVT share 0.2% at both levels,
  channels 8.64 um, IR sum 2.29% (tile 0.44%, slice 1.85%). The slice's
  clock skew reads 85.0 ps and its insertion delay 536.2 ps (no budget in
  the specification).
- ``make check-flat``: func SS setup -78.0 ps (TNS -5,684.1 ps), func FF
  hold -13.6 ps, shift FF hold -9.5 ps; shift SS passes, and the run with a
  wrong tile instance fails as it must. The reports are in runs/flat.

7 ECO probe with a session for each attempt
===========================================

The committed ECO stage of 9e07014 (scan flip-flops in the slew size-up, a
new session after each DRT-1231 stop) was run by hand in a scratch folder
on a copy of this run's ``5_3_route.odb``, at 6 threads: extraction,
``eco.tcl`` and ``flow/eco_route.sh``. Its repair was the same as in
section 3 (310 cells changed, 4,639 nets taken up; no scan flip-flop drove
a slew miss here).

- Sessions 1 and 2 stopped at DRT-1231 at the same two scan enable pins
  as in section 3, so the stop repeats exactly.
- Session 3, with both scan enable nets taken up, ran without a stop:
  11,376 violations after the first pass, 1,180, 800, 31, 13, 9, 9, then
  0 after the 8th pass, in 63.5 minutes (peak 27.9 GB). The stage took
  1 h 49 min in all.
- After it, on the flow's extraction: setup -15.5 ps (TNS -37.5 ps), hold
  +0.1 ps, no slew or capacitance miss. The setup miss is the input path
  of section 1 (``rd3_ptr[9]`` to ``u_read_cmd.collision[3]_reg``). The
  slice runs one ECO round, so nothing repairs it further.

This layout had no final stage and no sign-off run; the probe shows only
that the committed ECO stage completes on this slice.
