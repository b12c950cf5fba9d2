.. ============================================================================
.. tile-cts-2.rst
.. A buffer at the tile's clock port
.. ============================================================================

======================================================
tile-cts-2: bank tile, a buffer at its clock port
======================================================

In tile-route-7 the tile's clock port drove two loads: a delay buffer
9 um from the pin and the tree's root buffer, ``clkbuf_0_clk``, 78 um away
at (102.3, 43.7) um. The tile's fast view gives the pin 23.3 fF and holds
the tree as one figure taken with an ideal edge at the pin. Flat timing
found the capture clock at a tile's input registers up to 33 ps later
than that figure gives (runs/slice-route-4, section 9).

The clock-tree stage now puts one buffer of the level's
``clock_entry_buffer`` (BUFx24 at the tile) 4 um inside the die from the
clock port, driving every load the port drove (``flow/cts.tcl``). This run
took tile-route-7's placed database through that stage, in a scratch build
at 2 threads, beside other runs. Figures are on placement parasitics.

=========================  ===========================  ====================
                           tile-route-7 (as built)      with the buffer
=========================  ===========================  ====================
Buffer                     none                         BUFx24 at (176.1,
                                                        55.1) um
Setup / hold after repair  +6.8 / +5.7 ps               +6.6 / +5.5 ps
Latency, rise (min, max)   135.2, 300.3 ps              141.7, 301.2 ps
=========================  ===========================  ====================

The first session stopped at RSZ-3001: the clock's source, taken as an
object from the clock, gave no net; the stage now takes the net from the
port's database terminal. The buffer's effect on flat timing, and on the
tile's route and sign-off, has not been run.
