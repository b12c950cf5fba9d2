.. ============================================================================
.. tile-route-6.rst
.. Tile rebuilt by the committed flow from its grid stage
.. ============================================================================

==================================================
tile-route-6: tile rebuilt from its grid stage
==================================================

The flow of commit bd93a1f moved the tile's pins clear of its straps and
named the clock stage's nets apart from their buffers, so ``make`` rebuilt
the tile from its grid stage (main build, 8 threads). The stages up to the
SRAM clock aim repeat tile-route-5's trial exactly, since that trial ran
the same code there.

1 Stages to the route
=====================

=========================  =================================================
Stage                      Result
=========================  =================================================
Placement                  setup +12.2 ps (estimated), 14,359 um2 (55%)
Clock tree                 setup +6.8 ps, hold +5.7 ps
Global route               no overflow; setup -57.0 ps (TNS -253.6 ps),
                           hold -24.9 ps
SRAM clock aim             setup -46.8 ps, hold -25.9 ps
=========================  =================================================

The worst path on the global route ends at an SRAM's ``ce_in``: a long wire
from ``wire8278`` (88.7 ps, 200.5 ps of slew at the pin) to bank 3, whose
SRAMs are clocked 65 ps before the launching register.

2 Detailed route
================

The first run reached one marker in its 28th pass and held it through the
54th, then sat in its 55th pass for 30 minutes without a line of output,
with two threads busy, and was stopped. The marker is an M4 spacing
between the wire from the ``clk`` pin, which carries the tree's double
spacing, and the ``rd_addr[31]`` pin one track away, at the tile's east
edge (x = 179.9 um, y = 55.13 um). No route can give that spacing there.

The route now stops after 40 passes (``detail_route.tcl``, also the ECO's
route), and the ECO stage takes up the nets of any marker that the last
route left and gives a port's net at a marker the default rule. The rerun
repeated the first run's counts pass for pass (16,708, 5,506, 4,081, ...,
1 from the 28th) and ended after 40 passes in 3,393 s, peak 14.6 GB, with
that one marker and 533,719 um of wire.

3 ECO, round 1
==============

On the extracted route the tile read setup -44.2 ps (TNS -256.9 ps) and
hold -19.3 ps at the fast corner.

==============================  =============================================
Repair                          67 buffers for slew (71 nets), 7 cells
                                resized for setup, 690 hold buffers
Cells changed                   765, and 3,688 cells beside them
Nets taken up                   6,178: the changed cells' nets, 4,647 of
                                the cells beside them, the SRAM clock
                                climbs, and ``rd_addr[31]`` at the marker
                                (``clk`` among the changed nets, now on the
                                default rule)
Route                           22,752 violations after the first pass, 0
                                after the 28th (3,929 s, peak 15.7 GB)
After it (extracted)            setup +16.3 ps, hold -20.9 ps, 6 slew
                                misses (worst 408.5 ps at ``wire9008/A``)
==============================  =============================================

The hold misses after the route are scan shifts between registers whose
clocks differ by about 44 ps (``rd_addr_q[4]_reg`` to
``rdata_data[490]_reg/SI``, -20.9 ps). Three slew misses at the outputs of
``rdata_data`` registers, which drive long wires and the next scan input,
stayed through repair_design and the size-up step, which has no larger
scan flop in its list.

4 ECO, round 2
==============

==============================  =============================================
Repair                          6 buffers for slew (9 nets), 167 hold
                                buffers
Cells changed                   173, and 1,496 cells beside them
Nets taken up                   2,677
Route                           12,580 violations after the first pass, 5
                                after the 40th (3,373 s, peak 15.4 GB)
After it (extracted)            setup +15.7 ps, hold +5.1 ps, no slew or
                                capacitance miss
==============================  =============================================

The 5 markers left lie at the tile's east edge beside the pins: an M3
spacing between ``rdata_data[666]`` and a VDD strap (x = 178.74 um,
y = 19.15 um), and an M2 end-of-line rule between ``net9265`` and the pin of
``wr_data_q[213]_reg`` (x = 178.51 um, y = 91.94 um), four markers. The
stage takes up a marker's nets only in the round after the route that left
it, and no third round runs.

.. figure:: images/sbuf_tile_route6.png

   The rebuilt tile after its ECO stage, with fill (tile-route-6, 63ce520)

5 Sign-off
==========

``signoff run signoff/sbuf_tile.toml -j 3 --record`` (signoff 1.6d) on this
layout, from a checkout at ef5ab4d, 1,278 s. The figures went to
runs/signoff.csv.

==============================  =============================================
Verdict                         FAIL: 24 checks pass; electrical fails, and
                                routing and slack are open
Passing                         lock, placement, size, grid, structure,
                                design, lvs, rtl, equiv, crossings,
                                parasitics, corners, power, ir, macros,
                                coverage, bench, exceptions, clocks,
                                constrained, sdc, gatesim, drc, mutants
Not applicable                  frozen, antenna, rebuilt, levels, goals,
                                faults, record
electrical                      fails only because its pending row no
                                longer matches a miss: no slew,
                                capacitance or fanout miss (the row is
                                removed)
slack                           setup -1.07 ps at SS in func,
                                ``wr_valid[0]`` to
                                ``u_input_data_gate.u_icg/ENA``, 1 of 7,648
                                endpoints; hold +7.0 ps
routing                         8 markers: the route's 5 (one M3 spacing
                                at ``rdata_data[666]``, four M2
                                end-of-line at ``wr_data_q[213]_reg``), and
                                3 M5 spacing markers between
                                ``sram_climb_0`` and ``net6541`` and
                                ``net7092`` (x = 141.06 um, y = 88.0 and
                                110.1 um), which the router did not report
Figures                         61.87 mW, 535,326 um of wire, cell area
                                3,231.7 um2
==============================  =============================================

The flow read the slack path at +15.7 ps and sign-off at -1.07 ps. The
data path is the same to 0.1 ps; the difference is the input delay's
reference register, which the constraints take at the clock tree's mean
arrival. The flow's ECO and final sessions read the constraints before the
extracted parasitics, so the mean came from unextracted clock wires and
the reference register arrived at 284.3 ps; sign-off reads the parasitics
first and takes one arriving at 301.0 ps. The capturing clock gate sits
near the tree's root (117.9 ps), so the 16.7 ps came straight off the
slack.

The ECO and final sessions now read the parasitics first and the
constraints after them (e8ed116). A probe session that read this layout's
6_final.odb and 6_final.spef in that order gave -1.0 ps on the same path,
with the same reference register. The tile's ECO has not been run again
with that order, so the miss stands on this layout.

6 Not run
=========

The tile's ECO and final stages with e8ed116's order, and with the third
ECO round that now follows a route which leaves markers (eco_route.tcl
counts them into 5_4_eco.misses, and the tile runs up to three rounds).
Also not treated: the M5 spacing beside the climbs, which the router does
not report, so the ECO does not take those nets up. Sign-off's routing
check (its markers in tile13-1.rpt, read after the run) puts ``net6541``'s
M5 wire 24 nm from ``sram_climb_0``'s 120 nm wire over a 5.06 um run, and
``net7092``'s over 1.33 um; the climb's rule asks 72 nm and sign-off
holds the pair to the LEF's spacing for that width. The ECO's later rounds
leave the climbs in place and route new neighbours beside them, and those
neighbours were not kept clear of the wide wire. Which round routed these
two nets was not traced.
