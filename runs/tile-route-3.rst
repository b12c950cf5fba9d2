.. ============================================================================
.. tile-route-3.rst
.. Bank tile with a repeater at the top of each bank channel for the SRAM clocks
.. ============================================================================

=====================================================
tile-route-3: SRAM clock repeaters at the channel top
=====================================================

The tile was rebuilt from its floorplan at commit a1b8b07, at 8 threads,
with the committed flow (``make tile-route``). The change answers the hold
miss of tile-route-2 section 6: the SRAMs clocked about 130 ps after the
launching registers at FF, because each pair's clock pins hung at the end
of an 88 um climb up the bank channel.

1 Cause and change
==================

On the routed tile-route-2 database the extracted climb of each SRAM clock
net had a total resistance of about 3.1 kOhm (3,032 to 3,210 Ohm summed
over its SPEF resistors) and drove the two SRAM clock pins, 25 fF each. The
detailed router had laid the climb on M3 (and a stretch of M2 at the top),
where the global route had used M5. About 33 Ohm/um over roughly 95 um of
wire is M3's figure for a plain wire (36 Ohm/um in the platform's table), so
the wide rule bought no lower resistance in the extraction. A delay of R times 50 fF does not
scale with the corner, so the SRAMs lagged the registers' tree at FF.

Each channel now holds a short row at its top, clear of both SRAMs by 0.43
um, with a tap cell at either end and a repeater (BUFx12f) between them.
The foot buffer, fed from the ungated tree as before, drives the climb to
the repeater alone, and the repeater drives the two clock pins beside it.
The climb keeps the wide rule; the rule keeps the layer's own width on M4,
the SRAM pin layer, from the start (tile-route-2 section 5, Rect_Only), so
the ECO stage no longer has a rule change to reroute for.

Three faults were met on the way, each in a scratch run of the stage:

- ``PDN-0179 Unable to repair all channels``: the macro grid's halo kept
  the core grid's rails and straps off the new rows. The tile's rows are
  already cut around the SRAMs by the tap cells' keep-out, so the macro
  grid's halo is now 0 in the tile. Comparing the two grids shape by shape,
  the only differences are the rows' rails, their vias and the channel
  straps that now reach them (8 straps lengthened, 56 shapes added).
- ``DPL-0036`` (24 buffers not placed): with the rows present, global
  placement put timing buffers of the SRAM input nets over the SRAMs. The
  rows now leave after the grid is drawn and come back in the clock tree
  stage, so placement sees the rows it always had.
- ``DPL-0004`` (placed in rows check failed, 12 cells): the row check counts
  a site under a placement blockage as no row. The blockage goes when the
  rows come back, and each row is cut to exactly tap cell, repeater and tap
  cell, so no other cell can take a site there.

2 Figures through the SRAM clock aim
====================================

Estimated parasitics (placement, then global route).

==================================  ==================================  ===================================
Stage                               tile-route-2 (e21540b, bf14d8f)     tile-route-3 (a1b8b07)
==================================  ==================================  ===================================
Clock tree, setup / hold            +22.0 ps / +5.0 ps                  +18.3 ps / +6.4 ps, 543 hold buffers
Area after the tree                 not recorded                        14,430 um2 (55%)
Global route                        0 overflow, 6 minutes               0 overflow, 534 s
Setup / hold at global route        -61.1 ps / -55.1 ps (tile-route-1)  -8.7 ps / -6.8 ps
SRAM clocks at SS after the aim     261.3 to 289.0 ps (target 287.0)    276.0 to 282.6 ps (target 279.9)
SRAM clock slew at SS               80 to 102 ps                        48.9 to 50.4 ps
SRAMs against the registers at FF   about +130 ps (extracted)           -5.4 to -1.3 ps (estimate)
Setup / hold after the aim          -4.9 ps / -7.9 ps                   -10.3 ps / -8.1 ps, TNS -20.3 ps
==================================  ==================================  ===================================

The fast-corner line is new in the aim stage's log (minimum rise arrival at
each SRAM clock pin against the mean over the registers, 162.0 ps)::

   SRAM clocks: register clock arrival mean at the fast corner 162.0 ps
   SRAM clocks: g_bank\[0\].u_bank.u_sram_lo.u_macro at the fast corner 156.8 ps, -5.2 ps from the registers' mean
   SRAM clocks: g_bank\[1\].u_bank.u_sram_lo.u_macro at the fast corner 156.6 ps, -5.4 ps from the registers' mean
   SRAM clocks: g_bank\[2\].u_bank.u_sram_lo.u_macro at the fast corner 160.7 ps, -1.3 ps from the registers' mean
   SRAM clocks: g_bank\[3\].u_bank.u_sram_lo.u_macro at the fast corner 160.1 ps, -1.9 ps from the registers' mean

The worst hold path left after the aim is an SRAM write-data pin at FF,
with a launch 144.4 ps into the tree against 177.9 ps at the SRAM (both
with the 5% derate), and the SRAM's 50 ps hold time::

                     144.4  144.4   clock network delay (propagated)
                              229.8 v g_bank[1].u_bank.u_sram_hi.u_macro/wd_in[56] (fakeram_256x128)
                     177.9  177.9   clock network delay (propagated)
                      50.0  237.9   library hold time
                             -8.1   slack (VIOLATED)

The worst setup path runs from ``rd_addr_q[1]_reg`` to bank 0's SRAM
address (-10.3 ps). Both are left to the ECO stage on extracted parasitics.

3 Detailed route and extraction
===============================

The detailed router (64 passes allowed, seed 1) reached no violation after
27 passes in 2,629 s, against 3 left after 64 passes in tile-route-2::

   pass   0      1     2     3    4    5    6    7    8   9  10  11  12  13  14 to 25  26
   left   13677  5081  3580  1167 801  478  303  232  131 59  38  21  17  17  2       0

The antenna check after the route found 0 net and 0 pin violations.

The ECO stage (commit a1b8b07) extracted the routed tile with OpenRCX and
timed it at SS and FF before any repair::

   ECO before:
   worst slack max -20.4
   worst slack min -5.7
   tns max -50.1

Hold at FF went from -68.6 ps on tile-route-2's extraction to -5.7 ps. The
check found 23 slew misses at SS, 18 of them at the D pins of the input
port registers (worst 486.7 ps at ``wr_data_q[578]_reg/D`` against the
320 ps limit), as on the first route. The setup paths were not listed by
the stage and were not read.

The layout pictures, from ``flow/picture.tcl`` on this run's
``5_3_route.odb``: ``images/sbuf_tile_route3.png`` (whole tile) and
``images/sbuf_tile_channel_top.png`` (bank 0's channel top, x = 132 to 152
um, y = 126 um to the die's top: the wide climb on M3 up the channel's
middle to the repeater between its two tap cells, and the short net from
the repeater to the two clock pins at the SRAMs' edges).

4 Open
======

The ECO stage's full route, fill, GDS, views and the tile's full sign-off
have not run to the end on this layout; section 5 gives how far the ECO
stage got. The figures of section 2 are estimates from global-route
parasitics; those of section 3 come from the flow's own extraction, not
from sign-off.

5 ECO stage
===========

On the extracted parasitics the ECO stage's repair (commit a1b8b07) did the
following, from its log:

==================================  ===========================================
Step                                Result
==================================  ===========================================
Slew and capacitance repair         27 slew misses, 22 buffers in 27 nets
Setup repair                        3 endpoints (worst bank 0's SRAM ``ce_in``),
                                    3 cells resized (1 up, 2 to SLVT), +0.1 ps
Hold repair (8 ps margin)           295 endpoints, 320 buffers, +8.0 ps
Cells new, resized or moved         344
==================================  ===========================================

against 9,826 hold buffers, stopped at the resizer's limit at -20.4 ps, on
tile-route-2. The figures after repair are the resizer's own, on extracted
parasitics with the new cells' nets estimated. The incremental global route
that followed ended with a warning (``GRT-0115 Global routing finished with
congestion``), and the stage then began its full detailed route of the
block. That route was stopped after two passes, when the session's
results were landed, at 14,288 and then 5,415 violations, close to the
first route of this run (13,677 and 5,081), where the ECO route of
tile-route-2 stood at 55,314 and 38,599. The stage starts again from the
saved ``5_3_route.odb``.

6 ECO stage run through, and a first sign-off of its layout
===========================================================

The ECO stage was run again from ``5_3_route.odb`` at commit 6e9138d (8
threads, 3,206 s). Its repair was the same as in section 5 (344 cells).
The full route in the same session went 14,288, 5,565 ... 11, 7, 2
violations and stopped at 2 (M4 spacing between the ``clk``, ``rst_n`` and
``rd_addr[31]`` wires at their pins on the east edge, x = 179.90 to 180.14
um, y = 55.1 um). Antenna check: 0. The flow's extraction after the route:
setup +4.9 ps, hold -5.3 ps (``rd_bank_q[5]`` to bank 0's high SRAM), one
slew miss (``place5349/A``, 361.3 ps against 320). Fill, GDS and views then
ran (92 s, 6 s, about 25 s a corner).

``signoff run signoff/sbuf_tile.toml -j 6`` on that layout (13 minutes)
gave, apart from the pending rows that no longer fail:

=====================  ========================================================
Check                  Result
=====================  ========================================================
slack                  setup met (+0.4 ps); hold -5.3 ps at FF in func and
                       shift, one endpoint (``rd_addr_q[15]_reg`` to
                       ``rdata_data[202]_reg/SI``)
electrical             one slew miss at SS, ``place5349/A`` 361.3 ps
routing                thousands of misses: 15,055 M2 minimum area, 3,067
                       M3, 1,347 M4 and 569 M2 corner spacing, and others
drc (57 windows)       9,738 V1 enclosure by M2, 1,508 M3 and 370 M2 corner
                       spacing, 8 M4 spacing, 6 V1 corner spacing; 3 M2
                       shapes of the database missing from the GDS
lvs                    the same 3 M2 shapes missing from the GDS
bench, coverage,       pass
mutants, design, lock
=====================  ========================================================

The database held no patch shapes of the router in its nets (DEF written
from ``5_4_eco.odb``: 0 ``RECT`` patches, against 47,821 in the DEF of
``5_3_route.odb``), which accounts for the minimum-area and enclosure
misses: the router counted its patches and reported 2 violations, while the
layout lacked them. The main route runs in a session of its own; the ECO
route ran in the repair's session, after the incremental global route. The
ECO stage now writes its database after the global route and routes in a
second session (``flow/eco_route.tcl``); section 7 gives the result.

7 ECO route in a session of its own
===================================

At commit 4de751f the ECO stage was rerun from ``5_3_route.odb`` in a
separate build (8 threads): repair 83 s, then the route in a session of its
own, 3,068 s, 64 passes, ending at 2 violations as before. The figures after
the route were the same as in section 6 (setup +4.9 ps, hold -5.3 ps, one
slew miss at ``place5349/A``), and the DEF written from its
``5_4_eco.odb`` again held no patch shape. Fill, GDS and views followed,
and ``signoff run signoff/sbuf_tile.toml -j 6 --record`` on that layout gave
the same misses as section 6.

Two scratch runs of two router passes each (``detailed_route
-droute_end_iter 1``, 4 threads, fresh sessions) wrote patches: 47,398 from
``5_2_aim.odb`` and 48,300 from the ECO's database with its wires taken
up. So neither the session nor the ECO's guides keep patches out of the
database; the loss comes later in a long route that does not reach 0
violations. The main route reached 0 after 27 passes and kept 47,821
patches; the ECO route stayed at 2 from its 28th pass to its 64th, with 10
passes skipped (``DRT-0200``). The cause is not found. Open: the tile's
routing, drc and lvs checks fail on this layout for that reason, and the
stage that fixes it has not been written.

The remaining misses of the ECO layout are hold -5.3 ps at one scan input
(``rdata_data[202]_reg/SI`` at FF, in both modes) and one slew miss
(``place5349/A``, 361.3 ps against 320 at SS). A last repair round after the
ECO route was tried in a scratch stage that rerouted only the touched nets
(114, in a fresh session after an incremental global route): its first
router pass reached 882,948 violations at 40% and it was stopped, so that
stage was not kept.

``make check-scan-tile`` on this layout's ``6_final.odb``: the 6 chains
(544 to 545 flip-flops) shift correctly (SCAN PASS).

8 Later finding
===============

tile-route-4 (section 1) found the cause of the lost patches: extraction
(``extract_parasitics``) rewrites the wires that it reads without their
patch shapes, and the ECO stage extracted before it wrote its database.
The 2 violations at which the ECO route stopped play no part.
