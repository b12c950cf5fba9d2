.. ============================================================================
.. interface.rst
.. Ports, registers and outcomes of Figurine-SBUF
.. ============================================================================

=====================================
Figurine-SBUF Interface Specification
=====================================

The slice ``sbuf_slice`` stores 256-bit cells for four ingress and four egress
lanes. Every rule that a testbench needs to check the slice from its ports is
given here once. Stage names and the derivation of the figures are in the
Figurine-SBUF Plan, section 3.

1 Conventions
=============

Lane ``l`` runs from 0 to 3 and bank ``b`` from 0 to 15. A core cycle is one
period of ``clk``. An input is sampled at the rising edge of ``clk`` that ends
the cycle in which it is presented, and an output changes just after a rising
edge. "Cycle n" is the cycle that ends with the n-th rising edge. Every port
except the clocks and the asynchronous resets belongs to the domain of the
clock named in its table. Unused ports of a lane carry no meaning while the
lane's valid bit is low, and the slice never depends on them. Likewise, an
output's data and tag bits carry a meaning only while its valid bit is high,
and may be unknown in simulation until the first transfer.

2 Core ports
============

The ports below are timed by ``clk``. Port budgets are those of the
specification's targets.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==========================================
``ig<l>_valid``        in     1       A cell is presented on lane l
``ig<l>_data``         in     256     Cell data
``ig<l>_tag``          in     16      Tag, returned with the cell's pointer
``ig<l>_credit``       out    1       One credit returned to the neighbor
``eg<l>_valid``        out    1       A cell is presented on egress lane l
``eg<l>_data``         out    256     Cell data
``rd<l>_valid``        in     1       A read pointer is presented on lane l
``rd<l>_ptr``          in     12      Pointer of the cell to read
``pr<l>_valid``        out    1       A pointer is returned for lane l
``pr<l>_ptr``          out    12      Pointer of the cell just written
``pr<l>_tag``          out    16      Tag of that cell
=====================  =====  ======  ==========================================

2.1 Pointer format
------------------

A pointer is ``{tile[1:0], bank[1:0], address[7:0]}``. The upper four bits
form the bank number ``b = {tile, bank}``. Tile 0 is the south-west tile, 1 the
south-east, 2 the north-west and 3 the north-east.

2.2 Ingress and credits
-----------------------

Each lane has an ingress buffer of D = 6 cells. The neighbor keeps one credit
count per lane, which is zero while the slice's core is in reset. The slice
raises ``ig<l>_credit`` for one cycle for each credit, and may raise it in
consecutive cycles. The neighbor adds one to its count for every cycle in
which it samples the credit high, and sends a cell only when its count is
above zero, subtracting one.

After a core reset each lane returns its D initial credits in cycles 32 to 37
after ``rst_n`` is sampled high, one a cycle. The neighbor must count credits
from cycle 32 on. After that, one credit is returned for each cell that the
matcher grants, two cycles after the grant (section 2.3). The neighbor's
turn-around T = 2 is the time from the cycle in which it sees a credit to the
cycle in which it presents the cell that spends it. The credit loop is then
T + 4 = 6 cycles, equal to D, so one lane carries one cell in every cycle.

The slice counts its own outstanding credits per lane. A cell presented in
cycle c can spend a credit raised up to cycle c + 1. A cell that finds no
credit of its lane outstanding by then is dropped, counted in ``NOCREDIT<l>``
and returns no pointer. While the core is in reset, arriving cells are ignored
and not counted.

2.3 Pointer return
------------------

Every cell that is written returns exactly one pointer, on the lane on which
it arrived, with its tag. A cell presented in cycle n on a lane that is not
stalled is granted in cycle n + 2, returns its credit in cycle n + 4 and its
pointer in cycle n + 9. Cells of one lane return their pointers in
arrival order. A cell is held in the ingress buffer while the lane is stalled
(section 2.5), and its pointer then comes later by the stalled cycles. A
write that finds its bank with no free address (section 2.6) is dropped,
returns no pointer and is counted in ``WRITEDROP``.

2.4 Reads and egress
--------------------

A read pointer presented in cycle n returns the cell on egress lane l, with
``eg<l>_valid`` high, in cycle n + 8, whichever bank holds it. A read frees
the cell's address. Egress data is meaningful only while ``eg<l>_valid`` is
high. The read is served only if it is the lowest lane in its cycle to name
its bank and the address holds a cell; otherwise ``eg<l>_valid`` stays low in
cycle n + 8 (section 2.6).

2.5 Bank choice and stalls
--------------------------

In each cycle the matcher grants every lane that holds a cell a distinct bank
that is not read in that cycle and not full, in lane order, preferring banks
of the lowest coarse fill level and, within a level, the lowest bank number
(Plan, section 3.3). A lane is stalled only when fewer banks are eligible than
lanes hold cells, so no lane stalls while four banks that are not read in that
cycle have space. A stalled lane keeps its cell and returns no credit for it.

2.6 Outcomes where requests meet
--------------------------------

The table below gives the outcome wherever two requests meet on one bank,
address or resource.

======================================  ===================================================
Case                                    Outcome
======================================  ===================================================
Two or more reads in one cycle name     The lowest lane is served. The others read nothing,
one bank (a contract violation)         free nothing, leave the fill count unchanged, give
                                        no egress valid and are each counted in COLLISION.
A read names an address that is free    Nothing is read or freed, no egress valid is given,
when it reaches the bank, 4 cycles      the fill count is corrected and FREEREAD counts it.
after it is presented                   A read whose address a write takes first reads and
                                        frees that cell. In an empty bank the count reads 511 and the bank
                                        is full until the correction lands 6 cycles later.
Two reads in flight name one address    The first frees it. The second finds the address
(a repeated pointer)                    as it stands when it reaches the bank: free, and so
                                        handled as a read of a free address, or holding a
                                        cell written there in between, which it reads.
A write finds no free address           The cell is dropped, no pointer is returned, the
                                        bank's fill count is corrected and WRITEDROP counts
                                        it. This needs an earlier read of a free address.
A read and a write name one bank        Never happens: the matcher grants no bank that a
                                        read uses in the same cycle.
A cell arrives without a credit         Dropped and counted in NOCREDIT<l> (section 2.2).
A write is granted into a freed         The write takes the lowest free address of its bank
address                                 as it stands when the write reaches the bank.
Several register accesses               At most one request may be outstanding on the whole
                                        ring (section 3.2). Others are outside the contract.
Ring access while the core is in reset  An error reply (section 3.3).
======================================  ===================================================

3 Ring ports
============

The control ring chains the 32 slices. Its ports are timed by ``ring_clk``.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==========================================
``ring_in_valid``      in     1       A beat is presented
``ring_in_data``       in     32      Beat
``ring_out_valid``     out    1       A beat is sent to the next slice
``ring_out_data``      out    32      Beat
=====================  =====  ======  ==========================================

3.1 Messages
------------

A message is two beats in consecutive cycles, a header and a data beat. A
cycle with the valid bit low is an idle beat, and a message always follows at
least one idle beat. The header is laid out as below.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
31:30      kind       0 read request, 1 write request, 2 read reply, 3 write reply
29:25      hops       Requests: slices still to pass. Replies: carried unchanged
24         error      Replies only; zero in requests
23:8       reserved   Carried unchanged, zero in replies that the slice sends
7:0        address    Register word address; copied into the reply
=========  =========  ==========================================================

The data beat holds the write data of a write request, the read data of a
read reply, and zero in a read request and a write reply.

3.2 Forwarding and replies
--------------------------

A request whose hop count is zero is taken by this slice and is not
forwarded. Every other message is forwarded unchanged but for the hop count
of a request, which is lowered by one. A forwarded beat leaves on
``ring_out_*`` two cycles after it arrived, so a message keeps its idle beats.

A request that is taken gets exactly one reply, which carries the request's
address, and whose hops and reserved fields are zero. The reply's header
leaves 7 ring cycles after the request's data beat arrived, or 8 when a
synchronizer resolves late, and 3 cycles after it when the request is refused
because the core is in reset. The controller may wait up to 64 ring cycles
for a reply. The controller must keep at most
one request outstanding on the whole ring, and send the next request only
after the reply to the last has come back.

3.3 Errors and resets
---------------------

A reply carries the error flag when the address is not in the register map,
when it writes a read-only register, or when the core reset was seen while
the request was pending. Such a read returns zero, and such a write changes
nothing. If the core enters reset while a request is being served, exactly
one reply is still sent. A reply whose header leaves within 3 ring cycles
after ``rst_n`` falls may be a normal reply, because its access ended before
the reset reached the core. From the fourth ring cycle on, the reply carries
the error flag.

Outside the contract, the node behaves as follows. A request for this slice
while one is pending is dropped without a reply. A reply waits for an idle
output slot, and a passing message that would land on the reply is dropped
whole, so no message is ever sent in part. After a data beat, valid beats are
ignored until an idle beat. A ring reset cuts a beat that is in the output
register, so a header may leave alone, and the controller must discard a
header followed by an idle beat. A header followed by an idle beat at
``ring_in`` is forwarded alone, or dropped without a reply if it is a
request for this slice.

4 Clocks, resets and test ports
===============================

The clocks, resets and test ports are listed below.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==========================================
``clk``                in     1       Core clock, 900 MHz
``rst_n``              in     1       Core reset, asynchronous, active low
``ring_clk``           in     1       Ring clock, 250 MHz, asynchronous to clk
``ring_rst_n``         in     1       Ring reset, asynchronous, active low
``scan_en``            in     1       Scan shift enable
``test_mode``          in     1       Test mode
``scan_in``            in     51      Scan chain inputs
``scan_out``           out    51      Scan chain outputs
=====================  =====  ======  ==========================================

In functional use ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out``
then carries no meaning, since each bit is the last flip-flop of its chain,
which may hold data without a reset. Chains 0 to 25
are the top's core chains, chain 26 is the ring chain, and chain 27 + 6t + k is
chain k of tile t.

4.1 Reset lengths and the first transfers
-----------------------------------------

Each reset must be held low for at least 40 ns with both clocks running.
Ports and register contents are defined only once both resets have been held
so after power-up. Before that, the handshake's edge detectors, which have no
reset, may start one false register access, possibly a write, which the core
reset then overrides. The
table below gives, for each reset alone, when each port takes transfers again.
Cycle 1 after a reset is the cycle that ends with the first edge of the
port's own clock that samples the reset high.

=============================  ==============================================
Port                           First transfer after the reset ends
=============================  ==============================================
``rd<l>``                      Cycle 8 after ``rst_n`` rises
``ig<l>``                      After the first credit, from cycle 32
``ig<l>_credit``               Cycles 32 to 37 after ``rst_n`` rises
``eg<l>``, ``pr<l>``           Only for transfers taken after the reset
``ring_in`` (core reset)       Requests whose data beat arrives from the
                               first ``ring_clk`` edge after ``rst_n`` falls,
                               and whose header arrives before ring cycle 3
                               after ``rst_n`` rises, are refused with the
                               error flag. Later ones are served normally
``ring_in`` (ring reset)       The first message after an idle beat whose
                               header arrives from ring cycle 5 after
                               ``ring_rst_n`` rises. A header in cycle 4 may
                               be served or discarded whole
=============================  ==============================================

A core reset stops every core port by the third rising edge of ``clk`` after
``rst_n`` falls. A ring reset stops ``ring_out`` by the third rising edge of
``ring_clk`` after ``ring_rst_n`` falls, and ``ring_out`` stays idle until the
first message after the reset. From the third edge of a core reset until its
end no credit, egress valid or pointer-return valid is given, and ingress
cells and read pointers are ignored. Every cell held in the slice is lost,
every bank is empty after the reset, and every counter and register returns to
its reset value. The queue manager must drop the slice's pointers, and the
neighbor its credits, on the same reset.

A ring reset clears the ring node and both sides of the handshake with the
core. Core traffic goes on, and core registers keep their values. A request
that was in flight is lost without a reply, and a write in flight may or may
not have been done. During a core reset alone the ring
keeps forwarding, and requests to this slice get an error reply.

5 Registers
===========

Registers are 32 bits wide at word addresses. Counters wrap, and a write
loads the written value, taking precedence over a count in the same cycle. A
counter read after the ports have been quiet for 16 cycles is exact. During
traffic each event is counted within 16 cycles after the port cycle that
shows it (for a dropped write, its credit), never before. FILL and STATUS
show the state of one core cycle between the request's data beat and its
reply.

========  ==============  ======  ===========  ==================================
Address   Name            Access  Reset        Content
========  ==============  ======  ===========  ==================================
0x00      ID              RO      0x5BF00001   Design identifier
0x01      SCRATCH         RW      0x00000000   Free for software
0x02      STATUS          RO      0x00000000   [15:0] full flag of bank b, [19:16]
                                               lane l holds an ungranted cell
0x10+b    FILL<b>         RO      0x00000000   [8:0] fill count of bank b
0x20+l    WRITTEN<l>      RW      0x00000000   Pointers returned on lane l
0x24+l    READ<l>         RW      0x00000000   Cells sent on egress lane l
0x28+l    NOCREDIT<l>     RW      0x00000000   Cells dropped for want of credit
0x2C      COLLISION       RW      0x00000000   Reads lost to a lower lane
0x2D      FREEREAD        RW      0x00000000   Reads of free addresses
0x2E      WRITEDROP       RW      0x00000000   Writes that found no free address
========  ==============  ======  ===========  ==================================

Any other address is not mapped (section 3.3).

6 Bank tile ports
=================

The bank tile ``sbuf_tile`` is placed four times. Its ports are all timed by
``clk`` and all sit on its spine-facing edge. Lane l's slice of a bus is bits
``[W*l+W-1 : W*l]``, where W is the width per lane.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==========================================
``clk``                in     1       Core clock
``rst_n``              in     1       Synchronous reset from the top, active low
``wr_valid``           in     4       Lane l writes a bank of this tile
``wr_bank``            in     8       Bank within the tile, 2 bits per lane
``wr_data``            in     1024    The four lanes' cells
``rd_valid``           in     4       Lane l reads a bank of this tile
``rd_bank``            in     8       Bank within the tile, 2 bits per lane
``rd_addr``            in     32      Address, 8 bits per lane
``rdata_valid``        out    4       Lane l's read was served
``rdata_data``         out    1024    Lane-ordered read data, zero where not served
``alloc_valid``        out    4       Lane l's write was stored
``alloc_addr``         out    32      Address allocated, 8 bits per lane
``scan_en``            in     1       Scan shift enable
``test_mode``          in     1       Test mode
``scan_in``            in     6       Scan chain inputs
``scan_out``           out    6       Scan chain outputs
=====================  =====  ======  ==========================================

A command sampled at the tile's ports in cycle n reaches its bank in cycle
n + 1 and its result leaves the tile's output register in cycle n + 3. No two
lanes name one bank in one cycle, and no bank is read and written in one
cycle. A write takes the lowest free address of its bank's bitmap as it stands
at the start of the bank cycle. ``rdata_data`` and ``alloc_addr`` are
meaningful only where their valid bits are high, because the output register
is clock-gated and holds its last value. The top combines tiles by AND-OR
under the valid bits.

The tile's reset is synchronous. The tile registers ``rst_n`` once at its
pins, so its reset acts one cycle late. At the second edge with ``rst_n`` low
every bitmap is cleared, so every address is free, and commands in flight lose
their results. Commands sampled from the first edge with ``rst_n`` low to the
first edge with it high give no result, and the tile takes commands from the
second cycle after ``rst_n`` rises. A read of a free address does not access
the SRAM. A write in the cycle after a read of the same bank can take the
address that the read has just freed, and a read in the cycle after a write of
that address returns the new data. Two lanes that name one bank, or a read and
a write of one bank in one cycle, break the contract, and the outcome is then
undefined.
