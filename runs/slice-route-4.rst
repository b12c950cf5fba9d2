.. ============================================================================
.. slice-route-4.rst
.. Slice built by make signoff from a clean checkout
.. ============================================================================

=====================================================
slice-route-4: the slice from a clean checkout
=====================================================

The slice's part of the ``make signoff THREADS=14`` run on a clean clone of
commit 8d4fe9b (tile-route-7 is the tile's part). The slice was built on
tile-route-7's views and GDS while the tile's sign-off ran beside it.

1 Stages
========

=========================  ==========  ==================================
Stage                      Time (s)    Result
=========================  ==========  ==================================
Synthesis                  22
Floorplan, grid            124
Global placement, scan     355
Placement                  180         setup +4.9 ps (estimated),
                                       114,694 um2 (77%)
Clock tree                 776         setup -0.5 ps, hold -94.8 ps
Chain order by leaf        231         hops across clock leaves 12,410
                                       before, 1,409 after; 4,490 hold
                                       buffers; setup +0.5 ps, hold
                                       +6.2 ps
Global route               268         no overflow; setup -36.9 ps
                                       (TNS -577.9 ps), hold -20.9 ps
Clock aim                  174         (no SRAM at this level)
Detailed route             3,282       0 violations after 8 passes
                                       (28,524, 4,799, 3,931, 166, 15,
                                       7, 7, 0), 1,338,727 um, peak
                                       30.7 GB
=========================  ==========  ==================================

slice-route-3 took 85 minutes for its route at 8 threads; this one took
55 at 14, and 3.5 GB more memory at its peak.

2 ECO
=====

On the extracted route the slice read setup -57.2 ps (TNS -2,850.1 ps) and
hold -22.2 ps (slice-route-3: -78.0 ps and -13.6 ps at sign-off).

=========================  ==================================================
Repair                     17 buffers for slew (18 nets), 5 drivers sized
                           up for slew, 56 cells resized for setup (worst
                           +3.5 ps), 682 hold buffers (worst +5.0 ps),
                           5 clock buffers sized up for clock slew, 1 delay
                           cell in front of a scan input
Take-up                    749 cells changed, 5,369 beside them: 8,647
                           nets
Route, session 1           stopped at DRT-1231 on
                           ``u_spine_return.data_out[65]_reg/SE``, a flip-flop
                           that no repair had moved, after about 13 minutes
Route, session 2           with that pin's net taken up as well: 0
                           violations after 7 passes (19,062, 1,779, 1,255,
                           87, 6, 6, 0), 37 minutes, peak 32.0 GB
After the ECO              setup -4.0 ps (TNS -4.0 ps, one endpoint), hold
                           +0.4 ps, no limit miss, no router marker
=========================  ==================================================

The stage took 3,088 s for its route, and the slice's settings allow one
round, so the setup miss stayed. It is an input path of the kind that
slice-route-3 ended on: ``rd3_valid`` to ``u_read_cmd.busy[3]_reg``, whose
input delay counts from the tree's mean arrival at the late derate
(556.6 ps) while the register is captured at its early arrival (487.7 ps).
Section 6 reads that loss.

3 Sign-off
==========

``make signoff`` ran ``signoff run signoff/sbuf_slice.toml -j 8 --record``
once the slice's GDS was written, with the tile's second run (tile-route-7,
section 3) in the tile's sign-off folder, and with the locked limits
compared: after the tile's run inside ``make signoff`` found none, a link
placed beside the clone, outside the repository, let sign-off find them.
It took about 39 minutes, the DRC's 2,286 s the longest part.

  SIGNOFF FAIL sbuf_slice (not signed off): 25 passed; failed:
  electrical, record; open: slack, clocks, levels

Electrical and record failed only because their pending rows had nothing
left to hold: no slew, capacitance or fanout miss remains, and the run's
figures were written to runs/signoff.csv. Those two rows are now removed,
so the same layout would read OPEN on slack, clocks and levels.

=========================  ==================================================
Lock                       2 of 2 items passed
Slack                      setup -5.1 ps at SS in func at one endpoint of
                           36,262 (``rd3_valid`` to
                           ``u_read_cmd.busy[3]_reg``); setup +72.1 ps at
                           TT and +111.4 ps at FF; shift +912.6 ps at SS;
                           hold +0.4 ps at FF, +0.4 ps at SS and +0.7 ps at
                           TT in both modes; output setup +3.8 ps at SS
Electrical                 no pin over a limit
Clocks                     open: clock slew 92.6 ps at TT against 60 on 16
                           of 15,947 pins (worst
                           ``g_lane[1].u_ingress.cell_data[124]_reg/CLK``),
                           in both modes; latency 520.0 ps, skew 70.5 ps,
                           port registers within 35.2 ps
Routing, DRC, LVS          pass (DRC on 308 of 1,540 windows, no judged
                           marker)
IR drop                    1.85% on VSS (12.9 mV at ``u_tile_ne``), 1.55%
                           on VDD, against 2.5%
Power                      289.2 mW, each tile at its own run's 61.76 mW
Mutants, bench, coverage,  pass
gate-level simulation
Levels                     open: the tile's run says OPEN (routing)
=========================  ==================================================

Its checks, as the command printed them (notes left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 25 s
  PASS  placement    4 of 4 items passed, 26 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  structure    6 of 6 items passed, 54 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  crossings    5 of 5 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  bench        14 of 14 items passed, 142 s
  PASS  coverage     3 of 3 items passed, 152 s
  PASS  macros       7 of 7 items passed, 154 s
  PASS  parasitics   3 of 3 items passed, 253 s
  FAIL  electrical   13 of 14 items passed, 268 s
  OPEN  slack        35 of 36 items passed, 271 s
  PASS  corners      11 of 11 items passed, 272 s
  PASS  power        4 of 4 items passed, 334 s
  PASS  gatesim      20 of 20 items passed, 349 s
  PASS  rtl          6 of 6 items passed, 395 s
  PASS  ir           2 of 2 items passed, 546 s
  PASS  lvs          7 of 7 items passed, 557 s
  PASS  routing      6 of 6 items passed, 1082 s
  PASS  exceptions   3 of 3 items passed, 1122 s
  OPEN  clocks       14 of 16 items passed, 1123 s
  PASS  constrained  19 of 19 items passed, 1123 s
  PASS  sdc          23 of 23 items passed, 1125 s
  PASS  mutants      2 of 2 items passed, 1384 s
  PASS  drc          3 of 3 items passed, 2286 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s

4 Own checks
============

``make signoff`` ran the project's own checks on this run's layouts with
tile-route-7's:

=========================  ==================================================
check-fourstate            pass; without resets the run fails on unknown
                           outputs, as it must
check-scan                 fail: the tile's 6 chains shift; of the slice's
                           51, chain 14 shifted as a chain of 606 stages
                           where 607 are traced (section 5); both bad
                           inputs fail, as they must
check-flat                 fail: func SS setup -26.2 ps (TNS -148.2 ps, the
                           read command's ``busy`` registers, worst
                           ``busy[3]``), func FF hold -4.2 ps (TNS -4.8 ps,
                           ``u_tile_nw/wr_data_q[356]_reg/D``, a slice-to-tile
                           path); shift SS and FF pass (hold +17.0 ps and
                           +1.7 ps); the run with a wrong tile instance
                           fails, as it must. Reports in runs/flat
check-metrics              13 of 13 pass: SLVT 0.2% of the tile's cell area
                           and 0.3% of the slice's, tile utilization 52.6%
                           at floorplan, channels 8.64 um, IR sum 2.29%
                           (0.44% + 1.85%); skew 59.5 ps and 70.5 ps,
                           latency 276.6 ps and 520.0 ps (reported, no
                           budget)
=========================  ==================================================

Flat timing reads the input paths into the read command 21 ps worse than
the slice's own sign-off (-26.2 ps against -5.1 ps). The input delay's
reference there is clocked at 578.8 ps (``u_spine_command.data_out[684]_reg``),
against 556.6 ps in the slice's own run; the flat netlist's registers, over
which the mean is taken, include the tiles' (not traced further). The flat hold miss is on a path from the
slice into a tile, which neither level's own run times.

``make signoff`` ended at 01:25 UTC after 4 hours 55 minutes, and failed
on signoff-tile, signoff-slice, check-scan and check-flat.

5 The scan chain that lost a stage
==================================

``check-scan`` failed in this run on one of the slice's 51 chains: chain
14, of 607 stages, shifted out the pattern of a chain of 606. Tracing the
chain in the same netlist (a scratch script on the check's own tracer)
gives the number of cells on each hop's clock paths and data path. At the
hop from ``g_lane[3].u_ingress.cell_data[174]_reg`` to
``g_lane[3].u_ingress.port_data[14]_reg`` the capturing flip-flop's clock
passes 20 cells from the port and the launching one's 14, with one buffer
between them. The kit's cell models give every arc zero delay, so in the
simulation the launching flip-flop's new value reaches the next scan input
before that clock edge does, and the edge takes it: a race of the
simulation. At sign-off, hold passes on every path in shift mode, that hop
included.

The check's cell models now give each flip-flop's and latch's output 10 ps
after its clock (3b1675a), and combinational arcs keep zero delay. Run on
this run's layouts with those models (``make check-scan`` with this run's
databases, a build folder of its own): the tile's 6 chains and the slice's
51 chains, chain 14 included, shift correctly, and both bad inputs still
fail. The four-state simulation passes with the same models. ``make
signoff``'s own result, the failure, stands for this run.

6 Where the input paths lose their time
=======================================

Read on slice-route-3's layout before any ECO (its final stage by hand,
with its SPEF), in an OpenSTA session of the flow's libraries and the
functional constraints, for the path that slice-route-3's ECO probe ended
on (``rd1_ptr[9]`` and ``rd3_ptr[9]`` to ``u_read_cmd.collision[3]_reg``):

- The register's clock arrives at 568.2 ps at the slow corner's late
  derate; the mean of the 15,791 registers on ``clk`` is 574.4 ps. The
  register is clocked 6 ps before the mean, not 70 to 80 ps as the README
  said before this run.
- The capture edge reaches it at 494.5 ps, the same clock path taken at
  the early derate: eleven buffers of the tree, then a chain of nine delay buffers
  (``clkdelay20743`` to ``clkdelay20751``), which balance the slice's
  registers to the tiles' registers behind their clock pins.
- The input delay counts from the mean arrival at the late derate
  (573.6 ps), and no reconvergence credit applies between that reference
  and the capture clock. The 5% early and late derates on a path of about
  570 ps thus take about 57 ps from every input path, whatever the
  register's place in the tree.

The logic on the path is short (five cells, 150 ps); the rest is the
input's wire from its pin to the read command, about 200 ps in three
buffers. What would give the time back (the read command's placement
nearer the read pins, or less insertion delay on the slice's own
registers) has not been tried.

7 Pictures
==========

``runs/images/sbuf_slice_route4.png``, made by ``flow/picture.tcl`` from
this run's final database.

8 The clock pins over the slew limit
====================================

Read after the run on this run's databases, in OpenROAD sessions of the
flow's libraries and functional constraints, one corner a session: the
final database with its SPEF at TT and SS, and the routed database before
the ECO (``5_3_route.odb``) with a SPEF extracted again from it by
``flow/extract.tcl``.

Sign-off's 16 pins over 60 ps at TT sit behind three leaf buffers, all
BUFx12f in the final database:

=================================================  =====  ======  ======  ==========
Driver                                             Pins   Pin TT  Out TT  Before ECO
=================================================  =====  ======  ======  ==========
``clkbuf_leaf_7_g_lane[1].u_ingress.cell_clk``     6      92.6    14.9    BUFx8, 105.1 ps at SS (47.9 out)
``clkbuf_leaf_22_u_spine_return.data_clk``         9      74.1    26.2    BUFx8, 91.1 ps at SS (58.0 out)
``clkbuf_leaf_20_u_spine_command.data_clk``        1      60.3    36.6    BUFx8, 85.0 ps at SS (73.4 out)
=================================================  =====  ======  ======  ==========

(Slews in ps; "Out" is the driver's own output slew.) Before the ECO, 47
pins read over the ECO's 72 ps target at SS, behind five BUFx8 leaf
buffers, and the ECO sized all five up to BUFx12f. That brought the pins
of ``leaf_20`` to 70.7 ps at SS, but the far pins of ``leaf_7`` only from
105.1 to 97.0 ps, and those of ``leaf_22`` from 91.1 to 79.3 ps: their slew
is mostly the wire's. ``leaf_7``'s net runs from its driver at (192.1,
44.8) um to six registers at about (198, 101) um, 55 um north; the tree's
balance step had moved the cluster's other registers behind two delay
chains that start beside the driver. At TT, the wire-bound pins read 5%
less than at SS, the driver-bound ones 15% less, so a target of 72 ps at
SS lets a wire-bound pin through at 68 ps at TT.

What the flow now does (not yet in a full run): the ECO mends the clock
before its timing repair; a net whose slowest pin reads more than half the
target above its driver's output gets a buffer of the driver's size at the
centre of its pins over the target (two buffers for more than twelve
pins); other drivers are sized up one step; the slice's target is 66 ps at
SS, and a second ECO round runs where the first leaves a miss.

9 Flat hold at the tiles' inputs
================================

``check-flat`` failed on hold at FF at ``u_tile_nw/wr_data_q[356]_reg/D``
(-4.2 ps), where the slice's own timing on the tile's view reads +11.7 ps at
``u_tile_nw/wr_data[356]``. Read after the run in OpenSTA, on sign-off's
netlists and FF SPEF of both levels, for the 1,036 ``wr_data`` bits whose
hold slack at the slice is under 30 ps:

- Flat slack minus the slice's slack: median -2.6 ps, worst -16.3 ps.
  The worst bits are all in ``u_tile_nw`` (-15.7 to -16.3 ps); the same bit
  reads -2.4 to -4.3 ps in the other tiles. Three bits miss in flat
  timing, 55 are under 5 ps.
- The tile's fast view gives every input a single hold figure
  (``wr_data[356]``: 167.5 ps rising, 179.0 ps falling) and its clock tree a
  single latency (133.2 ps), taken with an ideal edge at the clock pin and
  at each input.
- In the slice, one BUFx12f at the spine's centre drives the clock pins
  of both tiles of a row, and the pins read 88.8 ps (west tiles) and
  69.2 to 69.4 ps (east tiles) of slew at FF. In flat timing the clock
  reaches ``u_tile_nw``'s first clock buffer 48.4 ps after that driver, at
  144.9 ps of slew, and one of the tile's own clock nets
  (``clkbuf_2_3_0_input_data_clk`` to ``clkbuf_leaf_4_input_data_clk``)
  adds 44.5 ps of wire. For ``wr_data[239]``, the flat capture is 33.0 ps
  later than the view's hold figure gives, and the data 17.2 ps later.
- The data side differs by tile: ``u_tile_nw``'s inputs are driven by hold
  buffers beside the pins (11.9 ps of slew), whose edge passes the tile's
  input buffer fast; ``u_tile_sw``'s by an INVx1 at 87.3 ps, whose slow edge
  passes it slower and makes up most of the clock's difference.

What the flow now does (not yet in a full run): each tile's clock pin gets
a driver of its own 2 um beside it (``flow/clock_blocks.tcl``), which
shortens the slice's part of the tile's clock wire. The tile's own part
(its pin to its first clock buffer) and the scalar view stay as they are,
so this is expected to narrow the difference, not to remove it.
