.. ============================================================================
.. tile-route-8.rst
.. Tile built by make signoff from a clean checkout, signed off
.. ============================================================================

========================================================
tile-route-8: the tile from a clean checkout, signed off
========================================================

``make signoff THREADS=14`` ran on a clean clone of commit 4aa994c, with
an empty build folder, from 01:53 UTC on 2026-12-26. This record is the
tile's part of that run; the slice's part is slice-route-5. Every flow
stage ran at 14 threads. From 02:01 to 04:44 trials at 2 to 6 threads ran
beside it on the same machine (slice-eco-1, tile-cts-2, slice-cts-3), so
its stage times are longer than tile-route-7's and are not the flow's own.

1 Stages
========

=========================  ==========  ==================================
Stage                      Time (s)    Result
=========================  ==========  ==================================
Synthesis                  11          18,051 cells
Floorplan, grid            26
Global placement, scan     74
Placement                  39
Clock tree                 199
Global route               559         no overflow
SRAM clock aim             365
Detailed route             2,320       40 passes, 1 marker left, peak
                                       17.2 GB
ECO round 1                2,001       extraction 17 s, repair 80 s,
                                       route 1,904 s
ECO round 2                1,193       repair 67 s, route 1,126 s
ECO round 3                842         repair 60 s, route 782 s; see
                                       section 2
Final, GDS, views          146         final 84 s, GDS 6 s, views 56 s
=========================  ==========  ==================================

The route's violation counts (16,708, 5,506, 4,081, 1,294, 1,017, ...),
and ECO rounds 1 and 2 (439 and 97 cells changed, 5,095 and 1,790 nets
taken up, setup +5.3 ps and hold +6.5 ps after round 2) repeat
tile-route-7's.

2 ECO round 3
=============

tile-route-7's second ECO route ended at 0 violations, and its sign-off
found 3 M5 spacing markers beside ``sram_climb_0``. Since 1ea534b the ECO
route runs ``flow/ndr_spacing.py`` after it writes its database. After round
2 it read::

  ndr_spacing: M5 net4614 0.024 um from sram_climb_0 at 141.024 69.504 um
  ndr_spacing: M5 net6811 0.024 um from sram_climb_0 at 141.984 57.860 um
  ndr_spacing: M5 net7092 0.024 um from sram_climb_0 at 141.024 109.440 um
  ndr_spacing: M3 net8356 0.054 um from sram_climb_0 at 141.768 57.507 um
  ndr_spacing: 4 nets too close to a wide rule wire (4 pairs), 23 rule nets, 4 of them on the rules involved

The first three are sign-off's markers of tile-route-7. The four nets
counted as router markers, so round 3 ran:

=========================  ==================================================
Repair                     4 hold buffers (worst +8.0 ps at
                           ``rdata_data[566]_reg/SI``)
Take-up                    4 cells changed, 49 beside them (100 nets), and
                           the 4 nets with the 4 rule nets involved: 116
                           nets
Route                      0 violations after 7 passes (617, 139, 86, 54,
                           8, 8, 0), 11 minutes, peak 17.3 GB
After round 3              setup +5.3 ps, hold +7.9 ps, no limit miss;
                           ``ndr_spacing``: 0 nets too close
=========================  ==================================================

3 Sign-off
==========

``make signoff`` ran ``signoff run signoff/sbuf_tile.toml -j 8 --record``
in the background while the slice was built. Its verdict was FAIL: 26
checks passed, and routing failed only because the pending row of the
tile's routing had nothing left to hold ("nothing fails under the pending
row sbuf_tile:routing: remove the row"). The clone stood beside the locked
limits this time, and lock passed.

The row was then removed in the clone, and so was the slice's row for the
levels check, which named the tile's open routing as its reason (both as
committed in main afterwards); the tile's sign-off then ran again into the same folder with the same
command at ``-j 4``, 21 minutes beside the slice's route, before the
slice's sign-off reads it. Its verdict:

  SIGNOFF PASS sbuf_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its checks, as the command printed them (notes left out)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    6 of 6 items passed, 29 s
  PASS  design       14 of 14 items passed, 38 s
  PASS  macros       7 of 7 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  lvs          7 of 7 items passed, 101 s
  PASS  crossings    2 of 2 items passed, 121 s
  PASS  electrical   13 of 13 items passed, 335 s
  PASS  parasitics   3 of 3 items passed, 336 s
  PASS  corners      11 of 11 items passed, 336 s
  PASS  slack        36 of 36 items passed, 337 s
  PASS  routing      6 of 6 items passed, 388 s
  PASS  rtl          6 of 6 items passed, 458 s
  PASS  power        3 of 3 items passed, 461 s
  PASS  ir           2 of 2 items passed, 555 s
  PASS  clocks       10 of 10 items passed, 639 s
  PASS  exceptions   3 of 3 items passed, 639 s
  PASS  constrained  19 of 19 items passed, 639 s
  PASS  sdc          20 of 20 items passed, 641 s
  PASS  bench        13 of 13 items passed, 642 s
  PASS  coverage     3 of 3 items passed, 662 s
  PASS  gatesim      20 of 20 items passed, 716 s
  PASS  drc          3 of 3 items passed, 929 s
  PASS  mutants      2 of 2 items passed, 965 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

=========================  ==================================================
Slack                      setup +4.9 ps (SS, ``wr_valid[0]`` to
                           ``u_input_data_gate.u_icg/ENA``), hold +7.2 ps
                           (SS), +9.1 ps (TT), +7.9 ps (FF); shift the same
                           for hold
Routing                    0 violations, 0 opens, 0 shorts
DRC, LVS                   pass (DRC on 57 of 285 windows)
IR drop                    0.44% (VDD), 0.43% (VSS), against 0.5%
Power                      61.76 mW
Clocks                     latency 277.2 ps, skew 59.4 ps, port registers
                           within 27.1 ps, clock slew 53.7 ps at TT
Wire                       532,845 um, 388,304 vias
=========================  ==================================================

4 Pictures
==========

``runs/images/sbuf_tile_route8.png``, made by ``flow/picture.tcl`` from
this run's final database (the command of ``make tile-picture``, run by
hand in the clone while the slice was built).
