.. ============================================================================
.. slice-route-5.rst
.. Slice built by the second make signoff from a clean checkout
.. ============================================================================

==========================================================
slice-route-5: the slice from a clean checkout, second run
==========================================================

The slice's part of ``make signoff THREADS=14`` on a clean clone of commit
4aa994c (tile-route-8 is the tile's part). The slice was built on
tile-route-8's views and GDS, whose third ECO round changed the tile's
timing figures a little, so the slice's stages do not repeat
slice-route-4's. Until 04:44 UTC trials ran beside it (tile-route-8), and
from 05:06 to 05:24 the CI run of 3826f8c, so its times are not the flow's
own. The flow is 4aa994c's: the ECO changes of 0d9d914 and the clock-tree
changes of 9a00514 are not in this run.

1 Stages
========

=========================  ==========  ==================================
Stage                      Time (s)    Result
=========================  ==========  ==================================
Synthesis                  20
Floorplan, grid            125
Global placement, scan     503
Placement                  192         setup +8.2 ps (estimated),
                                       114,705 um2 (77%)
Clock tree                 620         setup +1.3 ps, hold -98.0 ps
Chain order by leaf        218         hops across clock leaves 12,478
                                       before, 1,434 after; 4,825 hold
                                       buffers; setup -0.2 ps, hold
                                       +7.3 ps
Global route               291         no overflow; setup -41.0 ps
                                       (TNS -1,360.4 ps), hold -8.7 ps
Clock aim                  173         (no SRAM at this level)
Detailed route             3,370       0 violations after 9 passes
                                       (28,043, 4,880, 3,795, 179, 27,
                                       16, 6, 6, 0), 1,338,673 um, peak
                                       30.6 GB
=========================  ==========  ==================================

2 ECO
=====

On the extracted route the slice read setup -80.6 ps (TNS -6,527.7 ps) and
hold -17.8 ps.

=========================  ==================================================
Repair                     18 buffers for slew (20 nets), 197 cells resized
                           for setup (worst +3.1 ps), 490 hold buffers
                           (worst +5.0 ps), 4 drivers sized up for slew,
                           2 clock buffers sized up for clock slew
Take-up                    688 cells changed, 5,156 beside them: 8,341
                           nets
Route, session 1           stopped at DRT-1231 on
                           ``u_balance_command.data_out[321]_reg/SI`` and
                           ``data_out[53]_reg/SI`` after 2 passes (18,228,
                           2,022)
Route, session 2           with those pins' nets taken up: stopped at
                           DRT-1231 on ``u_balance_command.data_out[155]_reg
                           /SI`` after 2 passes (18,215, 2,027)
Route, session 3           with that pin's net taken up as well: 0
                           violations after 8 passes (18,226, 2,038, 1,248,
                           100, 11, 10, 10, 0)
Stage time                 6,327 s for the three route sessions
After the ECO              setup -6.9 ps (TNS -14.3 ps, 3 endpoints), hold
                           +4.1 ps, no limit miss, no router marker
=========================  ==================================================

The misses are input paths into the read command of the kind that
slice-route-4 ended on: ``rd0_valid`` to ``u_read_cmd.p_valid[1]_reg``
(-6.9 ps), ``rd2_ptr[10]`` to ``u_read_cmd.busy[12]_reg`` (-2.8 ps) and
``rd3_valid`` to ``u_read_cmd.busy[8]_reg`` (-2.7 ps). The repair had
left them at +3.1 ps or more, at 4aa994c's 3 ps margin; the slice's
settings allow one round. 0d9d914's 12 ps margin and second round are not
in this run.

The final stage (262 s) and GDS (12 s) were written; the final stage's
timing on its extraction reads the same -6.9 ps and +4.1 ps.

3 Sign-off, stopped
===================

``make signoff`` started the slice's sign-off at 07:29 UTC. The run was
stopped by hand at 07:35 UTC, when the time set aside for the run
ran out, with these checks done (as the command printed them)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  structure    6 of 6 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 66 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  crossings    5 of 5 items passed, 73 s
  PASS  coverage     3 of 3 items passed, 110 s
  PASS  bench        14 of 14 items passed, 159 s
  PASS  parasitics   3 of 3 items passed, 247 s
  PASS  electrical   13 of 13 items passed, 248 s
  OPEN  slack        35 of 36 items passed, 249 s
  PASS  corners      11 of 11 items passed, 250 s
  PASS  macros       7 of 7 items passed, 350 s
  PASS  power        4 of 4 items passed, 362 s

Slack is open at setup -8.2 ps at SS in func (``rd0_valid`` to
``u_read_cmd.p_valid[1]_reg/D``; 5 of 36,262 endpoints miss, by 21.0 ps in
all); its hold items passed. The rest of the slice's sign-off (clocks,
routing, DRC, LVS, IR, gate-level simulation, mutants, levels among
them), and check-scan, check-fourstate, check-flat and check-metrics,
did not run in this run. No picture of this
run's slice was made.

4 The rest of the sign-off, run afterwards
==========================================

On 2026-12-26 from 07:46 UTC the checks that the stopped run had not
reached were run on this run's own layout, in the clone of 4aa994c that
built it, each with a folder of its own and beside tile-route-9 (2 to 3
cores)::

  signoff run signoff/sbuf_slice.toml --only levels -j 2
  signoff run signoff/sbuf_slice.toml --only clocks -j 2
  signoff run signoff/sbuf_slice.toml --only routing,lvs,ir,drc,gatesim,mutants,rtl,sdc,constrained,exceptions,goals,faults -j 3

=============  ======  ===================================================
Check          Result  Figure
=============  ======  ===================================================
levels         PASS    1 of 1, against tile-route-8's sign-off (PASS)
clocks         OPEN    14 of 16: slew 77.3 ps at TT against 60 on 2 of
                       15,947 pins (``g_lane[1].u_ingress.cell_data[169]_reg/CLK``),
                       func and shift
lvs            PASS    7 of 7
rtl            PASS    6 of 6
routing        PASS    6 of 6, 0 router violations
ir             PASS    2 of 2, 1.85% (12.9 mV)
gatesim        PASS    20 of 20
exceptions     PASS    3 of 3
constrained    PASS    19 of 19
sdc            PASS    23 of 23
mutants        PASS    2 of 2, 96.7% killed (control 100%); the
                       survivor is the synchronizer's, as in the README
drc            PASS    3 of 3, no judged marker on 308 of 1,540 windows
goals          ERROR   the bench's figures are missing, since ``bench``
                       was not in this partial run; it is judged only in
                       a full run
faults         N/A     no fault is listed
=============  ======  ===================================================

With section 3's checks, slice-route-5 is open on slack (setup -8.2 ps)
and clocks (2 pins at 77.3 ps TT) and passes every other check that has
run; goals and the record were not judged. These were partial runs, so
none is a sign-off; the slice's figures of record stay slice-route-4's.

5 The ECO route's DRT-1231 stops
================================

Read on 2026-12-26 from 08:00 UTC. 4aa994c's ECO stage (extract.tcl and
eco.tcl, 14 threads) was run again on a copy of this run's routed
database, outside ``make``. It changed the same 688 cells and took up the
same 5,156 neighbours and 8,341 nets, so its database is the one whose
route stopped. The three flip-flops named by the stops were then read
from it and from the routed database (a Python script of a session,
not kept):

- All three are ``SDFHx1_ASAP7_75t_L`` in one column at x = 188.082 um.
  Their ``SI`` pin has an M2 shape, and its preferred access point is on
  M2; so is ``D``'s.
- None of them was changed or moved. The nearest changed cell (a new
  buffer) is 1.6 um to 5 um away, so the ECO's one-micron neighbour rule
  took none of them up.
- ``SI``'s net kept its wires in all three. For ``data_out[321]``, its
  ``D`` and ``SE`` nets were taken up; for ``data_out[53]``, none of its
  own nets nor any net of the flip-flop that drives its ``SI``.

The router raises DRT-1231 when it takes a net into a window of a repair
pass and finds none of a pin's access points inside the window. These
pins come into the third pass through their kept wires, not from the
repair, and no rule read from the database (changed cells, neighbours,
the instance's other nets, the driver's nets) singles them out. No fix is
made; each stop costs the slice a route session of about 20 minutes, and
this stays a listed weakness of the ECO stage.
