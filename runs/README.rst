.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its own where it changed the plan or the flow. Timing is setup at
SS with 5% OCV and 33 ps of uncertainty. Before the clock tree the clocks are
ideal and hold is not judged. Figures that rest on the SRAM's typical-only
view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - tile-place-1
     - sbuf_tile
     - 13ad290
     - Detailed placement
     - +24.8
     - 0
     - not judged
     - not routed
     - not routed
     - 14,365 (55%)
   * - tile-groute-1
     - sbuf_tile
     - 13ad290
     - Global route (trial)
     - not read
     - not read
     - not judged
     - 10,791
     - not routed
     - 14,365
   * - slice-place-1
     - sbuf_slice
     - 13ad290
     - Detailed placement
     - -409.1
     - -7,718
     - not judged
     - not routed
     - not routed
     - 114,826 (77%)
   * - slice-place-1, re-timed
     - sbuf_slice
     - 13ad290
     - Detailed placement, allowance for tile insertion
     - -3.9 (estimate)
     - not read
     - not judged
     - not routed
     - not routed
     - 114,826 (77%)
   * - slice-place-2
     - sbuf_slice
     - 13ad290
     - Detailed placement, views of the placed tile
     - -1,447.3
     - -204,713
     - not judged
     - not routed
     - not routed
     - 114,779 (77%)
   * - slice-place-3
     - sbuf_slice
     - bd1766b
     - Detailed placement, views of the tile after its clock tree
     - +3.1
     - 0
     - not judged
     - not routed
     - not routed
     - 114,760 (77%)
   * - slice-cts-1 (stock tree)
     - sbuf_slice
     - bd1766b
     - Clock tree and repair
     - -2.3
     - -2.3
     - -101.7 ps (FF)
     - not routed
     - not routed
     - 116,443 (79%)
   * - slice-cts-1
     - sbuf_slice
     - b4bb15f
     - Clock tree, repair, static IR drop (2.33% VDD)
     - -8.5
     - -29.9
     - +7.1 ps (FF)
     - not routed
     - not routed
     - 117,274 (79%)

Records:

- `tile-place-1 <tile-place-1.rst>`_
- `slice-place-1 and slice-place-2 <slice-place-2.rst>`_
- `slice-place-3 <slice-place-3.rst>`_
- `slice-cts-1 <slice-cts-1.rst>`_
