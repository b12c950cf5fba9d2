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
