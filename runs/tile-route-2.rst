.. ============================================================================
.. tile-route-2.rst
.. Bank tile routed, its first full sign-off, and the fixes it called for
.. ============================================================================

==============================================
tile-route-2: bank tile, routed and signed off
==============================================

The tile was rebuilt whole at commit e21540b, at 8 threads, with the placement density and
routing adjustments below, routed, and taken through a first full sign-off
run, however dirty. That run decided the fixes in section 5, and the tile
was then routed again from the SRAM clock stage (section 6).

1 Placement density and routing adjustments
===========================================

The route of tile-route-1 (density 60%, adjustments 0.25 on M2 and M3, 0.15
above) stood at 11,039 violations after three passes. A scratch trial of the
same netlist at a density of 45% with adjustments of 0.35 on M2 and M3 and
0.25 on M4 overflowed 14 edges at global route, but its router converged
fast.

====================================  ==================  ==================
Detailed route pass                   tile-route-1        trial
====================================  ==================  ==================
0                                     24,922              16,323
1                                     12,730              3,520
2                                     11,039              2,279
3                                     stopped             498
4                                     stopped             199
====================================  ==================  ==================

The committed settings take the density of 45% and adjustments between the
two (M2 0.30, M3 0.25, M4 0.20, M5 and M6 0.15). Global route then ended
with no overflow in 6 minutes at 37.8% of the derated resources, and the
clock-tree stage met +22.0 ps of setup and +5.0 ps of hold with 1,806 hold
buffers.

2 SRAM clock nets
=================

Each bank's two SRAM clock pins sit at the far, northern end of the 84 um
channel (the pin is at y = 83.57 um of the SRAM). At global route the net
from the buffer at the channel's foot ran up on M3 at minimum width, with
152 ps of wire delay and a slew of 347 ps at the pins, over the SRAM's limit
of 227 ps::

     2   65.1   21.8   73.7  159.7 ^ sram_clkbuf_3/Y (BUFx12f_ASAP7_75t_L)
                347.0  152.3  312.0 ^ g_bank[3].u_bank.u_sram_hi.u_macro/clk

These nets now carry a non-default rule (widths from each layer's width
table: 0.09 um on M3, 0.12 um on M4 and M5, 0.16 um on M6, spacing 0.072
um), which brought the slew to 80 to 102 ps on the same route.

3 SRAM clocks aimed on the global route
=======================================

The clock-tree stage aims each SRAM clock on placement parasitics, which
missed the routed arrivals by up to 100 ps (214.8 to 312.0 ps against a
target of 268.5 ps). A new stage after global route (``5_2_aim``) moves each
SRAM clock buffer to the tap of the ungated tree that brings its SRAMs
nearest the registers' mean less 20 ps, trying the likeliest taps each with
an incremental global route. In the first run the buffers were tried once
each, and a later buffer's new tap slowed the taps behind the earlier ones,
so bank 0 ended 45.6 ps late. The stage now ranks taps by their arrival plus
the wire to the buffer, and takes two rounds.

4 First route and the repair after it
=====================================

The first route converged from 17,152 violations to 5 over 64 passes in
60 minutes. On extracted parasitics setup met (+0.8 ps), and hold missed by
90.8 ps at the write-data pins of bank 0's SRAMs, whose clock arrived 45.6
ps late. The ECO stage's hold repair inserted 4,917 buffers and stopped at
the resizer's buffer limit::

   [INFO RSZ-0046] Found 1504 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4917 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A trial of the ECO stage that rerouted only the nets of new and moved cells
left pins unreached (``pin not visited``) and broken connections, so the ECO
stage now routes the whole block again from the updated guides once anything
changes. A trial that let the detailed placer move every cell touched 5,470
nets, and its incremental global route had not ended after 20 minutes, so
unchanged cells stay locked while new ones are legalised (1,881 nets).

5 First full sign-off
=====================

The first route, filled and streamed without the ECO, was signed off in full
in a scratch build at commit c3cda51 (10.5 minutes at 7 threads). These checks passed: lock,
design, bench, coverage, mutants (30 of 30, control 18 of 20), size (18,051
cells synthesised), structure, placement, macros, grid, antenna, parasitics,
corners, crossings, equiv, rtl, lvs, sdc, constrained, exceptions, clocks
(skew 61.0 ps, clock slew 55.5 ps at TT), power (61.7 mW, 53.1 mW of it in
the SRAMs), ir (0.33%) and drc (no violation outside the stock classes). The
rest failed as below, and each led to the fix named.

==========================  ==========================================  ==========================================
Check                       Result                                      Fix
==========================  ==========================================  ==========================================
slack, hold, func           -90.8 ps (FF), SRAM write data of bank 0    Two-round SRAM clock aim; ECO hold repair
slack, hold, shift          -67.4 ps, 774 endpoints at command inputs   Shift mode holds the commands 60 ps, as
                                                                        the spine does in every mode
slack, setup, func          -18.5 ps, ``wr_valid[3]`` to the input      ECO setup repair
                            register's clock gate
electrical                  32 slew misses at SS, worst 485 ps          ECO slew repair
routing                     3 Rect_Only on M4 at an SRAM clock pin      The ECO keeps M4 at its own width in the
                                                                        SRAM clock rule
gatesim                     The slice's command check fired at the      The check waits for the port reset
                            first clock edge from random power-up
                            values
==========================  ==========================================  ==========================================

The mutant run of the tile builds now, because the slice's RTL no longer
names the tile's internal scopes (see the README). Its two control
survivors are listed in signoff/pending.

Two faults of the flow showed on the way. The floorplan check followed a
scan net through the first buffer only and read a chain that a pair of slew
buffers split as broken, and the final stage had no SLVT fill cells for the
row of the one SLVT cell. Both are fixed.

The routed picture ``images/sbuf_tile_route.png`` was made from this first
route after fill, in the scratch build.

6 Second route and the repair after it
======================================

The tile was routed again at commit bf14d8f from the SRAM clock stage, and its
ECO stage ran at commit 4b45fcb. The
aim now landed the SRAMs at 273.5, 261.3, 286.0 and 289.0 ps against a
target of 287.0 ps, with setup -4.9 ps and hold -7.9 ps at global route. The
router went from 17,209 violations to 3 over 64 passes. On extracted
parasitics setup met (+5.0 ps), but hold still missed by 68.6 ps, now at the
write-data pins of banks 2 and 3, whose clocks were aimed within 2 ps.

The cause is the SRAM clock net itself. The first sign-off's worst hold path
at FF shows the tree to the registers made of cells, which speed up at FF,
and the SRAM's clock made mostly of the climb up the channel, which does
not::

     9   40.4187    0.0223    0.0203    0.1415 ^ clkbuf_0_clk_regs/Y
     2   58.1324    0.0065    0.0200    0.1615 ^ sram_clkbuf_0/Y
                    0.2769    0.1221    0.2837 ^ g_bank[0]...u_sram_lo.u_macro/clk
                              0.0500    0.3437   library hold time
                                        0.2529   data arrival time
                                       -0.0908   slack (VIOLATED)

The routed climb has 122 ps of wire delay and 277 ps of slew at FF, where the
global-route estimate gave about 75 ps and 101 ps, and the aim is made at SS.
The SRAMs are thus about 130 ps after the launching registers at FF, against
the SRAM's 50 ps hold time. The ECO stage's hold repair inserted 9,826
buffers at the SRAM inputs, stopped at the resizer's limit at -20.4 ps, and
its full route then went from 55,314 to 36,200 violations in three passes of
14 minutes each. It was stopped. The fix belongs in the clock structure, not
in hold buffers: a repeater at the top of each channel (rows kept there for
it), or the climb on M5 and M6 only, and the aim made against the FF corner
as well as SS. Neither was run in this session.

7 Open
======

The committed flow does not yet reach a GDS: ``make tile-gds`` stops in the
ECO stage as described above. The GDS, views and sign-off of section 5 come
from the first route in a scratch build, chained by hand past the ECO stage,
so they are a first look, not a result of the committed flow.
