.. ============================================================================
.. slice-place-2.rst
.. Slice placements on the tile's timing views
.. ============================================================================

==========================================
slice-place-1 and -2: slice, placement
==========================================

The slice was placed twice on four tile instances from the tile's timing
views, with `make slice-place` at 8 threads. Both runs miss the target of
-56 ps, and both misses sit on the paths into the tiles' pins, not in the
top's own logic.

1 Results
=========

The two runs are compared below.

==============================  ==================  ==================
Figure                          slice-place-1       slice-place-2
==============================  ==================  ==================
Tile views from                 Tile after CTS      Placed tile
Cells after placement           46,256              45,631
Area (with tiles)               114,826 um2 (77%)   114,779 um2 (77%)
WNS / TNS (setup, SS, ideal)    -409.1 / -7,718 ps  -1,447.3 / -204,713 ps
SLVT cells                      40 (0.1%)           320 (0.7%)
==============================  ==================  ==================

2 Diagnosis
===========

In slice-place-1 the worst path is a tile port::

   Startpoint: scan_in[50] (input port clocked by clk)
   Endpoint: u_tile_ne (rising edge-triggered flip-flop clocked by clk)
                     -656.5  421.5   macro clock tree delay
                            -409.1   slack (VIOLATED)

The tile's view carries its own insertion delay of 656 ps, while the top's
clock is still ideal, so every path into a tile is judged 656 ps early. The
flow now takes each tile's clock pin early by the view's insertion until the
top has its own tree. The same database timed that way, in a scratch session
and not as a committed stage, gave a worst slack of -3.9 ps on the clk group,
within the target of -56 ps, at the tiles' ``rst_n`` pins from the core
reset's last plain stage::

   Startpoint: u_reset_core.delay[1]_reg
   Endpoint: u_tile_se (rising edge-triggered flip-flop clocked by clk)
                 -544.0  567.0   clock network delay (ideal)
                 -393.5  140.5   macro clock tree delay
                           -3.9   slack (VIOLATED)

The next worst path was the read-busy decode from ``rd2_ptr[11]``, at
+11.9 ps. The ring crossings met their bound of 1,111 ps with more than
900 ps to spare. This figure was not produced by a whole run of
``make slice-place`` with the allowance in place, so it is listed as an
estimate until that run is repeated.

For slice-place-2 the view was written from the placed tile instead, with the
clock propagated through its unbuffered clock nets. That view still gave
537.5 ps of clock tree delay, and the flow's allowance for block insertion,
which sets the tile's clock pin early by the view's figure, read -1,880 ps
from it::

   Startpoint: u_reset_core.delay[1]_reg
   Endpoint: u_tile_se (rising edge-triggered flip-flop clocked by clk)
                     -1880.1 -769.1   clock network delay (ideal)
                      -537.5 -1339.6   macro clock tree delay
                            -1447.3   slack (VIOLATED)

3 Next
======

The committed flow writes the views from the tile after its clock tree and
applies the allowance. A whole `make slice-place` with both has not been run
yet. For a view of the placed tile, it must be written with ideal clocks, so that it has no
insertion delay while the top's clock is ideal, and the allowance for block
insertion must take the same view's figure, or none. Once the tile is
routed, the top's tree is built to the insertion of the tile's final views.
Hold, skew and routing were not judged in either run.

The layout picture of slice-place-1 is
`images/sbuf_slice_place.png <images/sbuf_slice_place.png>`_: the four tiles
as blocks, the spine with the stations and the ring node, and the south band
with the ingress buffers, matcher, egress and pointer return.
