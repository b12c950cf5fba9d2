.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

===========================
Figurine-SBUF Design Review
===========================

The plan was reviewed before design work by readers who had no part in it.
Each fault below was shown with a concrete failing case, and the plan was
changed before the RTL was written. A second reading of the plan and the
requirements later added findings 12 to 16. The last column names the test
or run that covers each fault. Test names are the testbench runs
(``+test=NAME``) of the slice's testbench.

1 Ordinary operation
====================

The faults below appear in normal traffic.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 0 receives A, B and C in consecutive cycles. The buffer advances
       one cycle after the grant register, so the second grant takes A again
       and C is lost.
     - Serious
     - The buffer presents its head and the next entry, and the M data
       register takes the next entry after a grant in the previous cycle.
     - ``backtoback``: cells and pointers of one lane checked one by one
       against the reference model
   * - 2
     - Credits follow the grant register, so the credit loop is T + 4
       cycles. A buffer of T + 3 entries carries only D/(D+1) cells a cycle.
     - Serious
     - D = T + 4 = 6, credits issued from the grant register.
     - ``workload``: write rate exactly 4.0 cells a cycle
   * - 3
     - A lane reads a north bank, then a south bank with no north read. The
       gated north station keeps the old cell and an OR mixes it in.
     - Serious
     - Every lane combine is an AND-OR under valid bits on ungated
       flip-flops.
     - ``northsouth``: one lane alternating between north and south banks
       with random data

2 Limits, errors and mode changes
=================================

The faults below appear at the edges of the contract and across resets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4
     - A read of a free address lowers the fill count although nothing is
       freed. After enough writes a full bank is granted and a cell is lost.
     - Serious
     - The bank checks its bitmap, the read does nothing and is not served,
       and a correction raises the count again.
     - ``violations``, and ``make check-fill``: in every run of the
       testbench on the RTL, each fill count is compared with its bitmap
       when nothing of its bank is in flight
   * - 5
     - A neighbor that keeps credits across the slice's core reset sends
       into a cleared buffer.
     - Serious
     - The core reset clears the neighbor's credits and the queue manager's
       pointers as a port contract. Each lane issues D credits after reset,
       and a cell without a credit is dropped and counted.
     - ``reset_core``, ``reset_ring``, ``reset_both``, ``reset_sweep``,
       ``violations``
   * - 6
     - Two reads name one bank in one cycle, which a single-port bank can't
       serve.
     - Serious
     - The lowest lane is served, the others change nothing, give no egress
       valid and are counted.
     - ``violations``, checked against the reference model
   * - 7
     - A bank at 255 cells granted in cycle n still reads not full in
       n + 1 and is granted again.
     - Serious
     - Full flags and occupancy are registered from the cycle's own grants,
       reads and corrections.
     - ``nearfull``: banks driven to 255 and 256 under grants and reads in
       neighbouring cycles
   * - 8
     - The ring domain has a few hundred flip-flops, so its chain can't match
       chains of about 600.
     - Minor
     - Chains are balanced within each clock domain, and the ring chain is
       exempt.
     - The floorplan and scan target script

3 Budgets
=========

The faults below were found by recomputing the plan's budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - 1,024 write bits and four 1,024-bit read buses need about 5,300
       vertical tracks across a 40 um spine that has about 2,600.
     - Serious
     - Read data is combined in pairs before the return stations and once
       more before E, and the spine is about 70 um wide.
     - Global routing of the slice with no overflow at the spine foot. It
       passed on the tile's views after its clock tree (slice-cts-2) and
       failed with 14 edges at the foot's east side on the first routed
       tile's views (slice-place-4), so it is still open
   * - 10
     - With SRAMs in two abutting rows, the far bank's 530 nets leave only on
       M6 over the near bank, which needs about 94% of that layer.
     - Serious
     - The eight SRAMs stand in one row along the tile's north edge, and
       every bank channel opens onto the logic region.
     - Global routing of the tile with no overflow in the bank channels:
       none with 30 iterations (run tile-groute-2), once the port pins were
       moved beside the logic region
   * - 11
     - The register list gives about 15,000 flip-flops and 30,000 cells at
       the top, above the estimate of 19,000.
     - Minor
     - The first synthesis counts cells and the planned size is corrected,
       with no logic added or cut to reach it.
     - Cell counts of the first synthesis, Figurine-SBUF Plan, section 2

4 Second reading
================

The cases below were found by a second reading of the plan and the
requirements, before the RTL existed. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Only the reset synchronizers assert asynchronously, so their falling
       output is an untimed input to all other logic. With a toggle
       handshake at 1 on both sides, a ring reset near a clock edge clears
       one side a cycle before the other, and the difference reads as a new
       request that writes a live core register.
     - Serious
     - Two plain flip-flops follow each reset synchronizer, and only their
       output resets other logic. Handshake pulses are masked while either
       domain's reset copy is low.
     - ``reset_ring``: a ring reset swept over a register write; the reset's
       assertion timed in static timing
   * - 13
     - The neighbor leaves reset a few cycles after the slice and misses the
       first credit pulses, so the lane runs below one cell a cycle or never
       starts.
     - Serious
     - Initial credits are issued in cycles 32 to 37 after the reset is
       released, and the port contract requires the neighbor to count from
       cycle 32.
     - ``reset_core``, ``reset_both``: the neighbor counts credits only from
       cycle 32
   * - 14
     - Two slices' replies meet on the ring, which has no stall, when the
       controller keeps two requests outstanding.
     - Serious
     - At most one request is outstanding on the whole ring, as a contract
       of the ring ports.
     - ``ring``: forwarding with requests for other slices
   * - 15
     - The core reset clears the handshake while a ring request is pending,
       so the controller never gets a reply.
     - Serious
     - The ring node keeps a pending flag that only the ring reset clears,
       and replies with the error flag when it sees the core reset.
     - ``reset_sweep``: a core reset swept over every cycle of a register access
   * - 16
     - A read of a free address lowers a count at 255, two writes are
       granted, the second finds no address and is dropped, and the read's
       correction then leaves the count one too high for good.
     - Serious
     - A dropped write returns a correction that lowers its bank's count,
       and any count of 256 or more is full.
     - ``violations``: the case as given, with the fill count read back over
       the ring; the allocation model of the model checks
