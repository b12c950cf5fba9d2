.. ============================================================================
.. tile-route-7.rst
.. Tile built by make signoff from a clean checkout
.. ============================================================================

=====================================================
tile-route-7: the tile from a clean checkout
=====================================================

``make signoff THREADS=14`` ran on a clean clone of commit 8d4fe9b, with
an empty build folder (``/var/cache/release-build``), from 20:30 UTC on
2026-12-25. This record is the tile's part of that run; the slice's part
is slice-route-4. Every flow stage ran at 14 threads, the first run of
the flow at a count other than 8 (runs/README.rst).

1 Stages
========

=========================  ==========  ==================================
Stage                      Time (s)    Result
=========================  ==========  ==================================
Synthesis                  14          18,051 cells
Floorplan, grid            28
Global placement, scan     77
Placement                  41          setup +12.2 ps (estimated),
                                       14,359 um2 (55%)
Clock tree                 227         setup +6.8 ps, hold +5.7 ps
Global route               593         no overflow; setup -57.0 ps
                                       (TNS -253.6 ps), hold -24.9 ps
SRAM clock aim             381         setup -46.8 ps, hold -25.9 ps
Detailed route             1,787       40 passes, 1 marker left,
                                       533,719 um, peak 16.8 GB
ECO round 1                71 + 1,317  see section 2
ECO round 2                56 + 1,000  see section 2
ECO round 3                0           not needed
Final, GDS, views          146         final 85 s, GDS 5 s, views 56 s
=========================  ==========  ==================================

Up to the SRAM clock aim the figures are tile-route-6's to the digit, and
the detailed route repeated its violation counts pass for pass (16,708,
5,506, 4,081, 1,294, 1,017, ...) and its wire length, at 14 threads where
tile-route-6 ran at 8. The route took 29 minutes against 55.

2 ECO
=====

Round 1 read the extracted route in sign-off's order (parasitics, then
constraints): setup -60.4 ps (TNS -273.1 ps), hold -9.6 ps.

=========================  ==================================================
Round 1 repair             67 buffers for slew (71 nets), 10 drivers sized
                           up for slew, 7 cells resized for setup (worst
                           +6.8 ps at ``u_input_data_gate.u_icg/ENA``),
                           361 hold buffers (worst +8.0 ps)
Round 1 take-up            439 cells changed, 2,924 beside them, 1 net at
                           the route's marker: 5,095 nets
Round 1 route              0 violations, 20 minutes, peak 17.6 GB
After round 1              setup +7.4 ps, hold -19.0 ps, 3 slew misses
                           (worst 350.1 ps against 320 at ``wire9007/A``)
Round 2 repair             5 buffers for slew (8 nets), 92 hold buffers
                           (worst +8.0 ps at a scan input)
Round 2 take-up            97 cells changed, 937 beside them: 1,790 nets
Round 2 route              0 violations, 15 minutes, peak 17.3 GB
After round 2              setup +5.3 ps, hold +6.5 ps, no limit miss
=========================  ==================================================

Round 1's route lost 27 ps of hold against its repair's estimate, and
round 2 repaired it. Round 2 left no miss, so round 3 did not run.

3 Sign-off
==========

``make signoff`` ran ``signoff run signoff/sbuf_tile.toml -j 8 --record``
in the background while the slice was built (8 minutes). Its verdict was
FAIL: 24 checks passed; slack failed only because the pending row of the
tile's slack had nothing left to hold (setup +4.2 ps, hold +4.3 ps); the
routing check was open at 3 markers; and the locked limits were not
compared, because the clone stood in a folder beside which sign-off finds
no locked limits.

The pending row of the tile's slack was then removed (d466f4a), and the
tile's sign-off ran again on the same build folder from a checkout of that
commit placed where sign-off finds the locked limits (``-j 8 --record``,
9 minutes). Its verdict:

  SIGNOFF OPEN sbuf_tile (not signed off): 26 passed; open: routing

Its checks, as the command printed them (notes left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 12 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  grid         7 of 7 items passed, 21 s
  PASS  structure    6 of 6 items passed, 23 s
  PASS  design       14 of 14 items passed, 29 s
  PASS  crossings    2 of 2 items passed, 73 s
  PASS  parasitics   3 of 3 items passed, 79 s
  PASS  electrical   13 of 13 items passed, 81 s
  PASS  slack        36 of 36 items passed, 84 s
  PASS  corners      11 of 11 items passed, 84 s
  PASS  equiv        6 of 6 items passed, 97 s
  PASS  macros       7 of 7 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 104 s
  PASS  rtl          6 of 6 items passed, 113 s
  PASS  bench        13 of 13 items passed, 148 s
  PASS  power        3 of 3 items passed, 315 s
  PASS  exceptions   3 of 3 items passed, 327 s
  PASS  clocks       10 of 10 items passed, 327 s
  PASS  constrained  19 of 19 items passed, 327 s
  PASS  sdc          20 of 20 items passed, 329 s
  OPEN  routing      5 of 6 items passed, 422 s
  PASS  gatesim      20 of 20 items passed, 426 s
  PASS  ir           2 of 2 items passed, 480 s
  PASS  drc          3 of 3 items passed, 509 s
  PASS  mutants      2 of 2 items passed, 543 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

=========================  ==================================================
Lock                       2 of 2 items passed
Slack                      setup +4.2 ps, hold +4.3 ps, every mode and
                           corner
Routing                    open: 3 M5 spacing markers, ``net4614``,
                           ``net6811`` and ``net7092`` each 24 nm from
                           ``sram_climb_0``'s 120 nm wire, at x = 141.06
                           to 141.97 um
DRC, LVS                   pass (DRC on 57 of 285 windows)
IR drop                    0.44%
Power                      61.76 mW
Clocks                     latency 276.6 ps, skew 59.5 ps, port registers
                           within 27.6 ps, clock slew 53.7 ps at TT
Mutants                    2 survivors, as listed in the README
=========================  ==================================================

The figures are in runs/signoff.csv.

4 The M5 markers beside the climbs
==================================

The router reported no violation after either ECO route; the three nets
were routed in round 2 beside a climb that round 1 had routed and round 2
left in place. A scratch probe took up the four climbs and the three nets
on a copy of the ECO's database, routed them with ``eco_route.sh`` at 6
threads (17 minutes, 49 violations after the first pass, 0 after the
fifth), and read setup +5.5 ps and hold +6.4 ps. Sign-off's routing,
slack, DRC and LVS checks (``--only``, own output folder) then passed on
that layout, routing failing only on the pending row that it no longer
needed.

From that, ``flow/ndr_spacing.py`` (1ea534b) lists every net whose wire
runs closer to a wide wire of a non-default rule than the rule's spacing.
On this run's final database it names the three nets of the markers and
one more, ``net8356``, 54 nm from ``sram_climb_0`` on M3 (not a sign-off
marker); on the probe's database it names none. The ECO route now counts
those nets as router markers, and the next round takes them up with every
net on the rule. That change was not in this run, and no build has run it.

5 Pictures
==========

``runs/images/sbuf_tile_route7.png``, made by ``flow/picture.tcl`` from
this run's final database.
