.. ============================================================================
.. slice-cts-1.rst
.. Slice clock trees, hold repair and static IR drop
.. ============================================================================

=============================================
slice-cts-1: slice, clock trees and IR drop
=============================================

The slice was taken through ``make slice-ir`` (placement, clock tree, repair
and the static IR drop) at commit b4bb15f, at 8 threads, on the tile's views
from the tile after its clock tree (tile insertion 200.5 ps to 269.5 ps at
SS, 235.0 ps on average, 177.4 ps at FF). Two earlier runs of the clock-tree
stage decided the structure, and trial grids on the same database decided
the power grid. Timing is from estimated parasitics.

1 Clock tree as the tree builder gives it
=========================================

The first run (commit bd1766b) used the shared stage as it stood. With macro
insertion on, the tree builder put the four tiles' clock pins and all 32
clock gates on one macro tree and hung the registers behind nine delay
buffers::

   ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)   3   62.5  102.9   66.2
                      296.3   85.9 1415.4 ^ u_tile_nw/clk (sbuf_tile)

The registers arrived 320 ps to 686 ps after the port at SS, the tiles'
registers 38 ps to 60 ps before the top's mean, and hold repair inserted
20,084 buffers and stopped at -101.7 ps, mostly at ports and scan inputs.

2 Balanced register tree and the tiles' trunk
=============================================

The slice now builds its tree for its own registers and clock gates only
(``-no_insertion_delay``, tiles' clock pins taken off), then delays the
free branches to meet the gated ones and feeds the tiles from a trunk up the
spine (plan section 7.4). The stage reports::

   Clock clk: registers from 297.6 to 559.9 ps, target 547.6 ps
   Clock clk: 502 delay buffers, registers from 520.3 to 579.2 ps, mean 544.4 ps
   Block clock: u_tile_se at 310.1 ps, registers inside at 545.1 ps, +0.8 ps from the top's mean
   Block clock: u_tile_nw at 319.8 ps, registers inside at 554.8 ps, +10.5 ps from the top's mean

A trial of this tree with one hold-repair call (as the shared stage had it)
left 7,948 endpoints and -57.1 ps at FF. A second call carried on to the
margin, so the slice now runs two.

The latencies after repair, read in one session a corner, are given below.
``report_clock_skew`` gives 331.7 ps (SS) and 212.8 ps (FF) because it
counts the tiles' clock pins as sinks, which the trunk reaches early by
design.

==============================================  ===============  ===============
Figure                                          SS               FF
==============================================  ===============  ===============
Top's registers, min / mean / max               510.4 / 549.6 /  326.9 / 341.4 /
                                                579.9 ps         374.4 ps
Tiles' clock pins                               311.8 to 320.0   191.0 to
                                                ps               212.5 ps
Tiles' registers against the top's mean         -2.9 to +5.4 ps  +27.9 to
                                                                 +48.5 ps
``ring_clk`` skew (with 33 ps uncertainty)      46.2 ps          44.5 ps
Setup WNS / TNS                                 -0.5 / -0.5 ps   +131.5 ps
Hold WNS / TNS                                  +15.7 ps         +7.1 / 0 ps
==============================================  ===============  ===============

The stage's own session, with both corners loaded, reports setup -8.5 ps
(TNS -29.9 ps) and hold +7.1 ps. The worst setup path is a read pointer
against its budget, and it shows that the reference pin of a port delay
shares no pessimism removal with the capture clock::

   Startpoint: rd2_ptr[8] (input port clocked by clk)
    554.0  554.0   clock network delay (propagated)
    610.0 1164.0 ^ input external delay
    480.0 1591.0   clock network delay (propagated)
      0.0 1557.9   clock reconvergence pessimism
            -0.5   slack (VIOLATED)

3 Static IR drop
================

The IR stage feeds each rail at the bumps of the sign-off configuration
(plan section 7.3) on the database after the clock tree, at the typical
corner, each tile drawing 56.3 mW. With M8 at 21.6 um the spine, which
carries the stations and most of the clock tree, dropped too far::

   IR VDD: 75 feed points, worst drop 32.30 mV, 4.61% of 0.70 V, budget 2.50%
   IR VSS: 60 feed points, worst drop 35.60 mV, 5.09% of 0.70 V, budget 2.50%

Trial grids on the same database gave the drops below (worse rail).

=======================================================  ============
Grid                                                     Worst drop
=======================================================  ============
M8 21.6 um, M8 and M9 1.6 um, M5 0.12 um                 35.6 mV
M8 10.8 um                                               20.8 mV
M8 10.8 um, M5 0.216 um                                  19.0 mV
M8 10.8 um, M8 and M9 2.0 um                             17.1 mV
M8 10.8 um, M8 and M9 2.0 um, M5 0.216 um                15.7 mV
=======================================================  ============

The last was committed (aeea721), and the whole run reads::

   IR VDD: 75 feed points, worst drop 16.30 mV, 2.33% of 0.70 V, budget 2.50%
   IR VSS: 60 feed points, worst drop 15.30 mV, 2.19% of 0.70 V, budget 2.50%

4 Results
=========

The runs compare as below.

==============================  ==================  ==================
Figure                          bd1766b, stock      b4bb15f
==============================  ==================  ==================
Setup WNS after placement       +3.1 ps             +19.1 ps
Setup WNS / TNS after repair    -2.3 / -2.3 ps      -8.5 / -29.9 ps
Hold WNS after repair           -101.7 ps           +7.1 ps
Hold buffers                    20,084              31,345
Clock delay and trunk buffers   none                512 and 4
Cells (top's own)               not read            78,234
Area with tiles                 116,443 um2 (79%)   117,274 um2 (79%)
Static IR drop, VDD / VSS       not run             2.33% / 2.19%
==============================  ==================  ==================

5 Open and not checked
======================

Hold repair needs 31,345 buffers. Of the 2,024 endpoints that one call left
in the trial of section 2, 1,119 were data inputs of port registers and 905
were scan inputs. A port's hold check counts from the reference
pin's early arrival and the register's late arrival, with no pessimism
removed between them, which costs about 10% of the insertion (about 34 ps
at FF) on every port path. The top's cells, 45,511 after placement, are now
78,234. A shallower tree, or a smaller hold margin than 15 ps, would cut
the buffers, and neither was tried.

At FF the tiles' registers are 28 ps to 49 ps later than the top's mean,
because the trunk's wires scale less between the corners than the tile's
own tree. Hold at FF still meets across the tiles' pins in this run.

Routing, extracted parasitics, the tile's routed views and sign-off were not
run. The IR drop rests on the tiles' power as estimated from their logic
with inputs toggling in half the cycles and 4 mW for each SRAM, not on the
workload's activity.
