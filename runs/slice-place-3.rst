.. ============================================================================
.. slice-place-3.rst
.. Slice placement with the launch-only tile allowance
.. ============================================================================

=========================================
slice-place-3: slice, placement
=========================================

The slice was placed by a whole ``make slice-place`` at commit bd1766b, at 8
threads, on the tile's views written from the tile after its clock tree
(the tile's clock-tree stage of commit 223bfde, with its SRAM clock buffers).
The views give the tile's clock a tree delay of 200.5 ps to 269.5 ps at the
slow corner, 235.0 ps on average. Setup meets the target of -56 ps with
+3.1 ps, port paths included, and TNS is 0.

1 Cause
=======

The allowance for the tile's insertion delay counted that delay twice at the
tile's inputs. With an ideal clock, OpenSTA already subtracts the view's
``min_clock_tree_path`` from the required time of every check at a
macro's pins (its "macro clock tree delay" line). The flow's allowance, a
clock latency of -235 ps on the tile's clock pin, took the same amount off
again. A whole run of the committed flow before the fix (at 392cb2d, same
tile views) met the target with +10.6 ps, but read the tiles' ``rst_n``
inputs 235 ps too early::

   Startpoint: u_reset_core.delay[1]_reg
   Endpoint: u_tile_se (rising edge-triggered flip-flop clocked by clk)
                     -235.0  876.0   clock network delay (ideal)
                      -33.0  843.0   clock uncertainty
                             843.0 ^ u_tile_se/clk (sbuf_tile)
                     -200.5  642.5   macro clock tree delay
                     -227.5  415.1   library setup time
                              99.4   slack (MET)

At the tile's outputs the allowance is right, because a view's clock-to-output
arcs include the tile's own tree (267.8 ps from ``u_tile_sw/clk`` to
``rdata_valid[1]``), which the timer does not remove.

2 Fix
=====

The allowance is now a ``-max`` clock latency on the tile's clock pin, so it
moves only the tile's launches (commit 3a294e5). The same database then reads
the tiles' ``rst_n`` inputs against the tile's own budget::

                     -200.5  877.5   macro clock tree delay
                     -227.5  650.0   library setup time
                             334.4   slack (MET)

The power grid of commit d42203e (M5 at 5.4 um, M8 and M9 interleaved)
came with this run. The worst path is a port path, the read-busy decode from
``rd0_ptr[8]`` after its input delay of 610 ps::

                      610.0  610.0 v input external delay
     1   11.5   36.6   24.2  634.2 v rd0_ptr[8] (in)
    13   11.8   46.2   72.4  868.8 v place19024/Y (BUFx3_ASAP7_75t_L)
                17.8    1.7 1046.1 ^ u_read_cmd.busy[10]_reg/D (SDFHx1_ASAP7_75t_L)
                               3.1   slack (MET)

3 Results
=========

The runs on the views of slice-place-1 and -2 and the two runs on the tile
after its revised clock tree compare as below (setup, SS, ideal clocks).

=======================  ===============  ========  ========  ====================
Run                      Allowance        WNS (ps)  TNS (ps)  ``rst_n`` slack (ps)
=======================  ===============  ========  ========  ====================
slice-place-1            none             -409.1    -7,718    not read
slice-place-2            launch, capture  -1,447.3  -204,713  -1,447.3
392cb2d, revised views   launch, capture  +10.6     0         +99.4
slice-place-3 (bd1766b)  launch only      +3.1      0         +334.4
=======================  ===============  ========  ========  ====================

slice-place-3 has 45,611 cells, 114,760 um2 with the tiles (77%), and 2 SLVT
cells. The placed picture,
`images/sbuf_slice_place.png <images/sbuf_slice_place.png>`_, is of the
later run slice-cts-1, whose wider grid moved some cells (setup +19.1 ps
after placement there).

4 Not checked
=============

Hold is not judged before the clock tree. The tile's views come from the tile
after its clock tree, not from the routed tile that the merged flow now
asks for, so the slice's stages ran with the views that were built (make's
``-o build/sbuf_tile/views/abstract.sig``). The committed tile clock-tree stage
of 392cb2d stops with RSZ-0060 and was not used.
