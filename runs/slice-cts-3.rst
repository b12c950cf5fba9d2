.. ============================================================================
.. slice-cts-3.rst
.. A clock driver of its own for each tile
.. ============================================================================

=========================================================
slice-cts-3: slice, a clock driver for each tile's pin
=========================================================

In slice-route-4 one BUFx12f at the spine's centre drove the clock pins of
both tiles of a row, and the pins read 88.8 ps (west tiles) and 69.2 to
69.4 ps (east tiles) of slew at FF on the flow's extraction (runs/slice-
route-4, section 9). The clock-tree stage now gives each tile's clock pin a
driver of its own, 2 um from the pin on the spine's side, each fed from the
row's trunk buffer through its own delay buffers (``flow/clock_blocks.tcl``).

This run took slice-route-4's placed database through the clock-tree stage
in a scratch build at 3 threads, on tile-route-7's views, as far as the
tree and the block drivers; it was stopped during the stage's repair,
since the memory of other runs on the machine came within 2 GB of the
total. The balance step is the same in both; the block drivers' aims on
placement parasitics:

=========  ==========================  ==========================
Tile       slice-route-4               with a driver each
=========  ==========================  ==========================
u_tile_sw  +9.4 ps from the mean       -5.7 ps
u_tile_se  +8.4 ps                     +0.2 ps
u_tile_nw  -0.6 ps                     +7.5 ps
u_tile_ne  -1.6 ps                     +6.9 ps
=========  ==========================  ==========================

(Registers inside each tile against the slice's register mean; the delay
buffers come in steps of 20 ps.) The pins' slew on a routed layout, and
the effect on flat timing, have not been run.
