.. ============================================================================
.. slice-route-1.rst
.. Slice with its scan chains ordered by clock-tree leaf after the tree
.. ============================================================================

===================================================
slice-route-1: chains by clock leaf, no overflow
===================================================

slice-place-5 read the spine foot's overflow (410 gcell edges at the
spine's east edge) as the work of about 11,000 hold cells on scan hops
between flip-flops of different clock-tree leaves, and two scratch probes
that reordered the chains after the tree cut it to 108 and 39 edges. This
run puts that reorder into the flow and carries the slice through global
and detailed route.

It ran in a separate build at 6 threads, on the tile's views of
tile-route-3 (ECO rerun at commit 4de751f), with this commit's scripts for
every stage from synthesis to detailed route; its settings file differed
from the committed one only in comments and in the ECO stage's lines. The
ECO stage was not run in this build. Its figures judge the change; the slice's layout for sign-off
is built in the main build on the tile of tile-route-4.

1 Change
========

- ``flow/scan_reorder.tcl`` runs in the tree's stage of the slice, in a
  session of its own after ``cts.tcl``, and rewrites ``4_cts.odb``. It
  traces each chain from its scan input port through the scan inputs, keeps
  each chain's first and last flip-flop, groups the inner members by the
  net at their clock pin (groups in the order of their first member,
  members in their old order), relinks the scan inputs, removes buffers of
  the old scan paths that drive nothing, and then repairs slew, setup and
  hold. Chain lengths and ports stay as the scan stage made them.
- The slice's tree stage repairs no hold (``hold_passes 0``): hold repair
  runs once the chains are in their new order (``chain_hold_passes 2``).
- The slice's hold margin is 8 ps, the tile's, in place of 15.

2 Tree and chains
=================

==========================================  ===========================
Tree stage (``cts.tcl``)                    539 delay buffers on the
                                            register tree, registers
                                            512.5 to 565.9 ps (mean
                                            534.1 ps) at SS; setup +0.9
                                            ps, hold -89.0 ps before
                                            any hold repair; 114,978 um2
Chains                                      27 chains, 15,939 flip-flops,
                                            12,211 scan inputs relinked
Hops across clock-tree leaves               12,282 before, 1,392 after
Hold repair after the new order             4,250 cells (slice-place-5
                                            run B: 15,886 with the 15 ps
                                            margin)
After the stage (placement parasitics)      setup +0.2 ps, hold +5.7 ps,
                                            115,413 um2 (78%)
==========================================  ===========================

3 Global route
==============

Global route finished with no overflow on any layer, in 3 minutes 29
seconds (run B of slice-place-5: 410 edges after 30 iterations and about
half an hour). Usage: M2 31.4%, M3 41.3%, M4 47.9%, M5 34.0%, M6 27.7%, M7
21.9%, 35.1% in all, 56,806 nets.

Timing on the global route, before any repair there: setup -39.9 ps (TNS
-1,441.6 ps), all in the matcher (``u_read_cmd.busy[15]_reg`` to
``u_matcher.g_bank[*].count[*]_reg``, 15 logic levels, launched 81 ps after
the capture clock less 29 ps of common path), hold -9.7 ps, and three slew
misses (the worst 339.8 ps against 320 at a scan input). The flow repairs
timing on the extracted route, in its ECO stage.

4 Detailed route
================

``make slice-route`` (6 threads): 9,172 s, 33.3 GB at its peak. Violations
29,894 after the first pass, 5,069 after the second, 8 from about the 20th
pass to the 64th. The 8 are M6 spacing misses, two at each tile, between a
tile pin (the nets ``north_command[755]``, ``north_command[211]``,
``south_command[755]`` and ``south_command[211]``) and the tile's own M6
supply strap beside it, where the pin meets the spine (x = 179.90 to 180.14
um and 250.13 to 250.37 um). The tile's pin placement keeps pins off the
straps but not a spacing away from them; the fix belongs to the tile's
floorplan and needs the tile rebuilt. Antenna check: 0.

.. image:: images/sbuf_slice_route1.png
   :width: 600

Timing on the routed slice, extracted (``flow/extract.tcl``) and read in a
scratch session, before any ECO: setup -62.1 ps (TNS -4,262.4 ps), again
in the matcher (``u_matcher.g_bank[7].count[4]_reg``); hold -24.8 ps; 33
slew misses, the worst 394.0 ps against 320 at
``u_spine_command.data_out[1067]_reg/D``. The flow's ECO stage, which
repairs on this extraction, was not run in this build.

Reading the SPEF gave 1,001 warnings ``STA-1652 pin clkdelayN:M not
found``: the clock balance stage names each new net after its buffer
(``clkdelayN``), so the reader takes the net's inner nodes for pins of that
instance, and those nets' parasitics are read incompletely. The slice's
timing above carries that error; renaming the nets is open.

5 The slice on the final tile views
===================================

In the main build (8 threads), on the views of the tile of tile-route-4,
the slice was rebuilt with commit 0d9c5a4's flow through its SRAM-clock
stage (``make slice-aim``); its route has not run.

============================  ===============================================
Chains                        12,358 scan inputs relinked; hops across
                              clock-tree leaves 12,431 before, 1,404 after
Hold repair after the order   3,928 cells; then setup +0.5 ps, hold +3.5 ps
                              (placement parasitics)
Global route                  no overflow, 456 s (34.8% of the capacity
                              used)
On the global route           setup -28.4 ps (TNS -432.4 ps), hold -10.6 ps
============================  ===============================================
