.. ============================================================================
.. slice-eco-1.rst
.. The slice's ECO with clock mending, a larger setup margin and two rounds
.. ============================================================================

=====================================================================
slice-eco-1: slice-route-4's route through the changed ECO
=====================================================================

slice-route-4 kept two misses at sign-off that its single ECO round left:
setup -5.1 ps at one input path, and 16 clock pins over 60 ps of slew at TT
(runs/slice-route-4, sections 6 and 8). This run took slice-route-4's
routed database (``5_3_route.odb``, on tile-route-7's views) through the
ECO stage as changed since, in a scratch build, at 6 threads, beside the
next ``make signoff`` run and other trials, so its times are not the
stage's own:

- the clock is mended before the timing repair (``flow/eco.tcl``): a
  clock net whose slowest pin reads more than half the target above its
  driver's output slew gets a buffer at the centre of its pins over the
  target, and other drivers are sized up one step; the slice's target is
  66 ps at SS (72 before);
- the repair's setup margin is the level's ``eco_setup_margin``, 12 ps at
  the slice (3 ps before);
- the slice runs a second ECO round where the first leaves a miss.

Round 1 ran with the first form of the clock rule, which took only the
pins whose own wire share was over half the target; the rule was changed
before round 2 to the net's slowest pin, and to two buffers for more than
twelve pins.

1 Round 1
=========

=========================  ==================================================
Before                     setup -57.2 ps, hold -22.2 ps (as slice-route-4)
Clock                      6 pins behind ``clkbuf_leaf_7_g_lane[1].u_ingress
                           .cell_clk`` and 2 behind ``clkbuf_leaf_22_u_spine_
                           return.data_clk`` taken to new BUFx8 buffers; 5
                           leaf buffers sized up
Repair                     17 buffers for slew (18 nets), 72 cells resized
                           for setup (worst +12.6 ps), 471 hold buffers
                           (worst +5.0 ps), 5 drivers sized up for slew
Take-up                    553 cells changed, 4,335 beside them: 7,465 nets
Route                      one session, 0 violations after 9 passes (18,439,
                           1,795, 1,137, 49, 8, 8, 1, 1, 0), 5,094 s at 6
                           threads beside other runs, peak 27.9 GB
After, on its extraction   setup -6.4 ps, hold +0.3 ps, 1 slew miss
                           (``_41126_/A``, 322.9 ps against 320)
=========================  ==================================================

The input paths into ``u_read_cmd`` that missed in slice-route-4 read
+9.9 ps and better after the route (``rd1_valid`` to
``u_read_cmd.busy[13]_reg``). The setup miss is now the scan output path
from ``u_tile_nw/scan_out[4]`` to ``scan_out[43]`` (+3.8 ps at slice-route-4's
sign-off), through three buffers along the spine.

Clock slew after the route, in OpenROAD sessions on the round's database
and extraction, one corner a session: no pin behind ``leaf_7`` is over
40 ps at TT (92.6 ps in slice-route-4); 8 pins are over 60 ps at TT, 7
behind ``leaf_22`` (up to 77.8 ps, its driver at 25.7 ps) and one behind
``clkbuf_leaf_20_u_spine_command.data_clk`` (60.3 ps).

2 Round 2
=========

=========================  ==================================================
Clock                      8 pins behind ``leaf_22`` (up to 82.8 ps at SS,
                           its driver at 39.6 ps) taken to a new BUFx12f;
                           ``leaf_22`` and ``leaf_20`` sized up
Repair                     3 buffers for slew, 11 cells resized for setup
                           (worst +12.0 ps), 23 hold buffers (worst +5.0 ps)
Take-up                    39 cells changed, 504 beside them: 1,032 nets
Route, session 1           stopped at DRT-1231 on
                           ``u_spine_return.data_out[65]_reg/SE``, the pin
                           where slice-route-4's ECO route stopped too
Route, session 2           with that pin's net taken up: 3,932, 471 and 336
                           violations after passes 0 to 2, then stopped by
                           hand at 04:44 UTC, when the machine's free memory
                           reached 0 with ``make signoff``'s slice route
                           beside it
=========================  ==================================================

So round 2's own result after a route is not known. Open: whether the
slice closes setup and clock slew after two rounds, and the ECO route's
stop at the same scan enable pin in both runs.
