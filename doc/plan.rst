.. ============================================================================
.. plan.rst
.. Figurine-SBUF specification, floorplan and clocking
.. ============================================================================

=========================
Figurine-SBUF Plan
=========================

Figurine-SBUF is one of the 32 slices of a 25.6 Tb/s switch's 4 MB shared cell
buffer. It stores 256-bit cells in 16 single-port banks of 256 cells and takes
up to four writes and four reads in every cycle of its 900 MHz core clock. A
one-cycle matcher gives each arriving cell a bank, the cell is written into
one of four hardened bank tiles, and its pointer goes back to the queue
manager, which later presents it as a read. The ports, registers and every
outcome that a testbench checks are given in the Figurine-SBUF Interface
Specification. This document gives the function behind them, the floorplan
and the clocking.

The design is built in ASAP7 with the kit's fakeram_256x128 macro and signed
off at SS (0.63 V, 100 C), with hold also at FF.

1 Levels and units
==================

The slice has two levels, listed below.

==========  ==============  ======  ==========================================
Level       Module          Placed  Content
==========  ==============  ======  ==========================================
top         ``sbuf_slice``  once    Ingress, read command, matcher, stations,
                                    egress, pointer return, ring node, registers
partition   ``sbuf_tile``   4       BANKS_PER_TILE banks of two SRAMs each
==========  ==============  ======  ==========================================

The units are one module a file, in data-flow order:

=========================  =====  ================================================
Module                     Level  Function
=========================  =====  ================================================
``sbuf_ingress`` (x4)      top    Port register, credits, buffer of D cells
``sbuf_read_cmd``          top    Read pointers, read-busy mask, collisions
``sbuf_matcher``           top    Fill counts, coarse levels, grants, occupancy
``sbuf_station``           top    One register stage of commands or read data
``sbuf_egress``            top    Egress combine and port register
``sbuf_pointer_return``    top    Tag joined to bank and address
``sbuf_ring_node``         top    Ring forwarding and the handshake to the core
``sbuf_regs``              top    Registers and counters
``sbuf_tile``              tile   Input register, banks, lane combine, output
``sbuf_bank``              tile   Write select, bitmap, two SRAMs, pre-select
``sbuf_sram``              tile   One fakeram_256x128
``sbuf_clock_gate``        both   ICG cell with its test enable
``sbuf_sync``              both   Two-flop synchronizer
``sbuf_reset_sync``        both   Reset synchronizer and its two plain stages
=========================  =====  ================================================

2 Sizes
=======

BANKS_PER_TILE is 4. The pointer's four bank bits name at most 16 banks, so 5
is out of reach at this interface, and 3 would leave 24 SRAMs and 12 banks,
below the capacity of 256 cells in each of 16 banks.

The first synthesis of each level, mapped to ASAP7 LVT cells at SS before
scan, buffering and placement, gave the counts below.

==========================  ==========  ===========  ============  =========
Level                       Estimate    Synthesized  Flip-flops    SRAMs
==========================  ==========  ===========  ============  =========
``sbuf_tile`` (each)        26,000      18,356       3,268         8
``sbuf_slice`` (own cells)  19,000      36,196       15,948        0
Total (top and 4 tiles)     123,000     109,620      29,020        32
==========================  ==========  ===========  ============  =========

BANKS_PER_TILE = 3 would bring the total further from 123,000, and 5 is out of
reach, so 4 stands. The planned sizes are corrected to these counts. The
top's own count is nearly twice the estimate, because the register list of
section 3 holds about 16,000 flip-flops (ingress buffers of 6 cells on four
lanes alone hold 6,528), and the tile's is lower, because its banks hold
little logic beside the bitmaps. No logic was added or removed to reach an
estimate.

3 Pipeline
==========

3.1 Stages
----------

Every bank is written and read at the same stage B, and every tile sees the
same number of register stages, so the read latency is the same for all 16
banks. The stages are listed below for a read pointer presented in cycle n and
a cell granted in cycle m. The register of a stage is loaded at the end of the
cycle named.

=====  =============  =============  ===========================================
Stage  Read           Write          Register
=====  =============  =============  ===========================================
P      n              m - 2          Read command and busy mask; ingress port
                                     register (a write then spends cycle m - 1
                                     in the ingress buffer)
M      n + 1          m              Read command held; grant and cell data
S      n + 2          m + 1          Spine station north, balance station south
T      n + 3          m + 2          Tile input register
B      n + 4          m + 3          SRAM and bitmap (the SRAM's own register)
O      n + 5          m + 4          Tile output register
R      n + 6          m + 5          Return station north, balance south
E      n + 7          m + 6          Egress and pointer-return port registers
=====  =============  =============  ===========================================

Egress data is therefore at the port in cycle n + 8, one under the bound of 9
cycles. The spare cycle is kept for a station that placed timing may call
for, added at the same stage for every bank. A cell presented in cycle a on a
lane that is not stalled is written to the ingress buffer at the end of cycle
a + 1, granted in cycle a + 2 and has its pointer at the port in cycle a + 9.

Reads and writes that the matcher puts into one cycle m reach their SRAMs
together in cycle m + 3. Because the matcher never grants a bank that is in
that cycle's read-busy mask, no bank is ever read and written in one cycle.

3.2 Read command
----------------

In cycle n the four read pointers are decoded straight from the ports. A read
is a winner unless a lower lane names the same bank in that cycle. The
winners' banks form the read-busy mask, and winners and losers are registered
at P. Losers go no further and are counted in COLLISION. In cycle n + 1 the
matcher uses the registered mask, and the fill counts of its banks are
lowered by one at the end of that cycle.

3.3 Matcher
-----------

The matcher works from registered state only and ends at the grant register.
At the start of cycle m it holds, for each bank b, the fill count ``count[b]``
(9 bits), the full flag ``full[b] = count[b] >= 256``, the coarse level
``level[b] = count[b][7:6]``, and the read-busy mask ``busy[b]``. For each lane
it holds the occupancy ``occ[l]``, set when the lane's buffer holds a cell
that has not yet been granted.

A bank is eligible when it is neither busy nor full. The eligible banks are
ordered by coarse level, lowest first, and within a level by bank number,
lowest first. The lanes with ``occ[l]`` set are taken in lane order, and the
k-th of them is granted the k-th bank of that order, while banks remain.
Lanes left over are stalled for the cycle.

In hardware the order is a 64-bit vector of four 16-bit masks, one per coarse
level, with level 0 in the lowest bits. A saturating prefix count of its set
bits marks the first four, and each mark is turned back into a bank number.

At the end of cycle m each count becomes

``count[b] + grant[b] - busy[b] + read_fix[b] - write_fix[b]``

where ``read_fix`` and ``write_fix`` are the corrections of section 3.5 that
arrive in cycle m. The count is 9 bits wide and wraps. A read of a free
address in an empty bank makes it 511, which reads as full until the
correction lands, and a count can reach 257 between a read correction and
the write correction that matches it. The full flags, levels and occupancy are registered from
the same cycle's grants, reads and corrections, so a bank at 255 cells that
is granted is full in cycle m + 1, and a full bank that is read is not. Any
count of 256 or more is full.

3.4 Ingress buffer and credits
------------------------------

The ingress buffer of each lane holds D cells. Credits are issued from the
grant register, so the credit loop runs from the neighbor's sight of a credit
through its turn-around T, the ingress port register, the buffer write, the
grant register and the credit port register: T + 4 cycles. The neighbor's
turn-around is T = 2 cycles, so D = 6 keeps one cell a cycle on every lane.
T must be at least 2. With a shorter turn-around a credit for a granted cell
could fall in the cycle of the last initial credit, and one credit would be
lost, although the buffer still could not overflow.

The buffer learns of a grant from the grant register and advances its read
pointer one cycle later. It therefore presents both its head and the entry
after it, and the M data register takes the second entry when the lane was
granted in the previous cycle. A lane can so be granted in every cycle
without one cell being sent twice.

3.5 Bank outcomes and corrections
---------------------------------

At B a bank checks its bitmap. A read of a set bit reads the SRAM and clears
the bit. A read of a clear bit reads nothing, frees nothing and leaves its
served bit low. A write takes the lowest clear bit, writes the SRAM and sets
the bit. A write that finds no clear bit is dropped, and its alloc bit stays
low.

The top carries each command's bank alongside the pipeline, and at E compares
it with the tiles' served and alloc bits. A read that was not served adds one
to its bank's count (``read_fix``), and a write that was dropped takes one
away (``write_fix``), in cycle m + 6. A write can only be dropped when a read
of a free address has lowered a count that the bank did not hold, and the two
corrections then cancel. At most one correction reaches a bank in a cycle,
because reads and writes of one bank come in different cycles.

The fill count equals the number of set bits of its bank's bitmap whenever no
grant, read or correction of that bank is in flight. The allocation model
proves this at its reduced size (section 9.1.2). On the RTL, ``make
check-fill`` checks it in every run of the slice's testbench: a checker bound
into the slice for RTL runs only (``tb/sbuf_fill_check.sv``) compares each
bank's count with its bitmap in every core cycle in which neither that cycle
nor the five before it held a grant of the bank, a read that made it busy,
a command to it at M or a correction. The sign-off's bench, gate-level and
mutant runs do not build the checker, since the counts stand in the top and
the bitmaps inside the hardened tile, whose netlist and mutated copies have
no such names. A bad input, a count register raised by one in one cycle,
makes the check fail.

The command stations carry 16 valid bits and 1,072 data bits (read address
32, read bank 8, write bank 8, write data 1,024), and the return stations 8
valid bits and 1,056 data bits. The egress and pointer-return port registers
are ungated and not reset, and egress data reads zero on a lane without a
valid bit.

3.6 Data combine and clock gating
---------------------------------

Data registers that sit behind clock gates hold their last value, so every
combine of lane data is an AND-OR under valid bits that are held on ungated
flip-flops. The tiles' read data is combined in pairs before the return
stations and once more before E, so only one 1,024-bit read bus crosses the
spine foot. Clock gates sit on the ingress buffer entries, the M data
register, the station data registers, the tile input and output data
registers and the bitmaps. Each gate is an ICG cell whose test enable is
``scan_en | test_mode``.

4 Control ring
==============

The ring node runs on ``ring_clk``. It registers every beat at its input and
again at its output, so forwarding takes two cycles. A request for this slice
is held in a request register, and a toggle carries it to the core through a
two-flop synchronizer. The core performs the access in one cycle, holds the
reply in a register and returns a toggle through another synchronizer. The
held request and reply are qualified data, stable while their toggle crosses.

The node keeps a pending flag, cleared only by the ring reset. While it is
set, the node answers as soon as the core's toggle returns, or at once with
the error flag when it sees the core reset. A request that arrives while the
core reset is seen gets an error reply at once. At most one request is
outstanding on the ring, so a reply never meets a passing message.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The clocks are listed below for each mode.

=============  =================  =================  ===================
Clock          Mode func          Mode shift         Domain
=============  =================  =================  ===================
``clk``        1.111 ns           10 ns              All but the ring node
``ring_clk``   4.0 ns             10 ns              Ring node, its half of
                                                     the handshake
=============  =================  =================  ===================

Mode func holds ``scan_en`` and ``test_mode`` at 0, and mode shift holds both
at 1. The two clocks are asynchronous in both modes and never share a scan
chain.

5.2 Resets
----------

Each reset is asserted asynchronously at the input of a reset synchronizer of
two flip-flops with asynchronous clear. Two plain flip-flops follow it in the
same domain, and only their output resets other logic, synchronously. A
reset's assertion therefore reaches every register in one cycle as a timed
signal, and no two registers of one handshake see it in different cycles.

There are four such synchronizers: ``rst_n`` and ``ring_rst_n`` into ``clk``,
and both again into ``ring_clk``. A reset of either domain thus clears both
sides of the ring handshake, and handshake toggles are masked while either
copy is low, so no stale toggle is seen after it. Each internal reset is
active from the second edge after its pin falls to the fourth edge after it
rises. The ring node's pending flag is cleared only by the ring reset.

Each tile registers the core reset once more at its pins and resets its own
registers from that stage, so a tile enters and leaves reset one cycle after
the top. The first command that can reach a tile after a reset arrives
several cycles after the top's release, so the extra cycle is not seen at
the slice's ports. The stage gives the reset a full cycle to reach the
tile's 1,300 flip-flops, where the port budget alone left about 500 ps.

After a core reset the slice issues each lane's initial credits in cycles 32
to 37 after ``rst_n`` rises. A fixed start, long after the slice's own
release, lets a neighbor whose reset ends a few cycles later still count all
D credits, and the port contract states the cycle from which it must count.

The minimum length of 40 ns for each reset covers its synchronizer and plain
stages in the slower clock (4 cycles of 4 ns = 16 ns), one full cycle of
reset in every register of the 8-stage pipeline, and the handshake's
synchronizer in the other domain, with margin.

5.3 Scan
--------

The flow inserts scan itself, because ASAP7's scan flip-flops have no
asynchronous reset and its stock scan replacement fails. Only the reset
synchronizers' first two stages use asynchronous flip-flops and stay out of
the chains. Chains are stitched by location within one clock domain, kept to
about 600 flip-flops and balanced within 10% in each domain. The ring
domain's one short chain is exempt from the balance.

6 Memories
==========

The fakeram_256x128 macro is 16.72 um wide and 84.0 um tall, has all 266
signal pins on its left edge on M4, and is single-ported. Its view is typical
only, with 218 ps clock to output and 50 ps setup and hold, so it takes a 10%
derate and every figure that rests on it is an estimate. A bank is two macros
that share one address, one holding bits 127:0 and the other bits 255:128.
The kit's model ORs a write into the old word, and the SRAM wrapper's
simulation model writes plainly.

7 Floorplan
===========

7.1 Bank tile
-------------

The tile's outline follows from its SRAM row and from 53% utilization of the
core at the first synthesis. The figures are given below.

===============================  ==========  ====================================
Quantity                         Value       Derivation
===============================  ==========  ====================================
SRAM row                         161.76 um   8 x 16.72 um and 4 bank channels
Bank channel                     7.0 um      Pins of a pair face each other
Port strip                       18.384 um   Spine-facing edge, port registers
Tile width                       180.144 um  Row and strip, 417 x 0.432 um
Cells and SRAMs                  13,746 um2  First synthesis, 11,236 um2 SRAM
Tile height                      146.88 um   53% of a core 1.08 um inside
Core utilization at floorplan    53%         (cells + SRAMs) / core
===============================  ==========  ====================================

The eight SRAMs stand in one row along the north edge, at R0 and MY only, so
their M4 pins are reached from the side as the macro is drawn. A bank's two
SRAMs face each other across its bank channel, pairs stand back to back, and
every bank channel opens south onto the logic region. Nets leave a channel on
M3 and M5, so no bank's nets cross another bank. The logic region under the
row holds the input and output registers, the write selects, the bitmaps and
the lane combine. Cells keep 4.32 um clear of every SRAM on each side, which
leaves the bank channels free of cells and a band under the row where the
channels' nets turn into the logic region.

The SRAMs' clock pins stand at the top of their channel, about 88 um above
the logic region, and each pair's two pins face each other across it. A wire
of that length carrying both pins (50 fF) is slow at every corner alike,
while the registers' tree speeds up at FF, so the SRAMs clocked about 130 ps
after the registers at FF on the first route (hold at the SRAM inputs). Each
channel therefore holds one exception to the keep-out: a short row at its
top, about 6 um wide and clear of both SRAMs by 0.43 um, with a tap cell at
each end and a placement blockage over it. A buffer at the channel's foot,
fed from the ungated tree, drives a wide wire up the channel to a repeater
in that row, and the repeater drives the two clock pins beside it. The
climb then carries one buffer input, and the pins' load hangs on a short
net whose delay is a cell's.

Every tile pin sits on the spine-facing edge (east at R0) on M4 and M6, on
tracks and clear of the M6 straps. The pins fill the southern 110 um of that
edge, beside the logic region, so that no port net has to come down the
port strip past the SRAM row. The 2,160 pins then take about 60% of the
tracks of M4 and M6 there. The width is a multiple of 0.432 um, so a
mirrored copy keeps its sites and tracks. Signals route on M2 to M6. The grid
has M1 and M2 rails and M5 and M6 straps at a pitch of 5.4 um, and the
tile's supply pins are on M6.

7.2 Slice
---------

The slice's outline is derived below from the tile's.

===============================  ==========  ====================================
Quantity                         Value       Derivation
===============================  ==========  ====================================
Spine                            69.984 um   One read bus and the write bus,
                                             plan review finding 9
Die width                        430.272 um  2 tiles, spine, core margins
South band                       43.2 um     Ports, ingress, matcher, egress
Channel, south to north tile     8.64 um     At most 12 um, on the 8.64 um grid
Die height                       346.68 um   Band, 2 tiles, channel, margins
===============================  ==========  ====================================

The tiles stand as SW and NW at R0 west of the spine, and SE and NE at MY east
of it, so every tile's pins face the spine. The south band under the south
pair holds the port registers, the ingress buffers, the matcher, the egress
combine and the pointer return. The pins on the south edge follow the
neighbor's order from west to east: lane 0 ingress (data, tag, valid,
credit), lane 0 egress, lane 1 likewise, then clocks, resets and scan at the
spine foot, lanes 2 and 3, and last the read-pointer and pointer-return
buses. Ring ports sit on the north edge over the spine. Signals route on M2
to M7, where M7 crosses the tiles. The power grid is given in section 7.3.

7.3 Slice power grid and bumps
------------------------------

The slice is fed from the chip's flip-chip bumps through M9 and M8, which
carry supply only. Each rail has its own bumps on a square array of 75.6 um,
and the VSS array is offset from the VDD array by half a pitch in y and by
half a pitch plus 2.7 um in x, so that the four nearest neighbours of every
bump belong to the other rail, 52 to 55 um away. VDD columns stand at
x = 44.036 um and every 75.6 um from there, VSS columns at x = 84.536 um, and
a VDD row runs through the slice's centre (y = 173.34 um). This gives 25 VDD
and 20 VSS bumps, every one at least 8 um from the die's edge. Each bump's
pad of 16 um lands on the three M9 straps of its own rail beneath it.

The slice draws about 0.29 W at the typical corner (inputs toggling in half
the cycles, each tile about 60 mW with its SRAMs), so each VDD bump carries
about 16 mA. M8 and M9 are the thickest supply layers but have the sheet
resistance of the layers below them, so they are laid as dense meshes over
the whole slice: straps of 1.7 um, with VDD and VSS interleaved every 2.7 um
and 1.0 um apart, the spacing that the rules ask between wide wires. Over
the tiles, M8 reaches the tiles' M6 straps through M7 pairs, one every
10.8 um, so that no via stack over a tile crosses a strap of the other rail.
Each pair stands astride a tile's centre line, because the analysis of
static drop ties each of a tile's M6 straps at its centre. The straps are
listed below. Each pitch is that of one rail.

=======  ==========  ========  ========  ========================================
Layer    Direction   Width     Pitch     Use
=======  ==========  ========  ========  ========================================
M1, M2   horizontal  0.018 um  0.54 um   Rails of the top's rows
M5       vertical    0.216 um  5.4 um    Top's rows, stops at the tiles' halo
M7       vertical    0.544 um  10.8 um   Over the tiles only, down to their M6
                                         straps, the rails 0.4 um apart
M8       horizontal  1.7 um    5.4 um    Whole slice, down to M5 beside the
                                         tiles and to M7 over them
M9       vertical    1.7 um    5.4 um    Whole slice, bumps, down to M8
=======  ==========  ========  ========  ========================================

Stacked vias from M5 to M8 use a cut pitch of 0.078 um and six rows of
cuts, which holds their M6 and M7 pads under the rules' maximum width of
0.64 um. The vias from M6 to M7 use a pitch of 0.34 um by 0.08 um, and those
from M7 to M9 0.114 um, which keeps V6, V7 and V8 at the rules' spacing.

7.4 Slice clock trees
---------------------

``clk`` and ``ring_clk`` enter at the spine's foot on the south edge. Each
tile's registers see ``clk`` between 200.5 ps and 269.5 ps after its pin at
SS (235 ps on average, 177 ps at FF), so the top must deliver the tiles'
pins earlier than its own registers by that amount. The top's tree is
therefore built for its own registers and clock gates alone, and the tiles
are fed by a trunk of their own.

The tree builder puts each clock gate at a leaf like a register, so the
registers behind a gate arrive later than the free ones by the gate and its
own tree, about 200 ps at SS. Delay buffers in front of the free branches
close that gap, each placed as high in the tree as the margins of the
registers below it allow, up to a target at the 90th percentile of the
registers' arrivals.

The tiles' trunk is listed below.

=========================  ===================  ===============================
Element                    Cell                 Place and load
=========================  ===================  ===============================
Trunk root                 BUFx24_ASAP7_75t_L   Beside the ``clk`` pin, feeds
                                                the south row and the stage
Trunk stage                BUFx24_ASAP7_75t_L   Spine centre at the south row,
                                                feeds the north row
Delay buffers (each row)   BUFx2_ASAP7_75t_L    Ahead of the row's driver
Row driver (each row)      BUFx12f_ASAP7_75t_L  Spine centre, between the two
                                                tiles' clock pins
=========================  ===================  ===============================

The number of delay buffers of each row brings its pins to the mean arrival
of the top's registers less the tile's insertion delay at SS, measured on
the built tree. ``ring_clk`` reaches only the ring node and its
synchronizers and takes the tree builder's tree unchanged.

7.4 Outlines at RTL freeze
--------------------------

The RTL is frozen with the outlines below, which the floorplans above
derive. A later change to the RTL or an outline needs a reason from a
report, a review or a failing test.

================  ============  ============
Level             Width         Height
================  ============  ============
``sbuf_slice``    430.272 um    346.68 um
``sbuf_tile``     180.144 um    146.88 um
================  ============  ============

8 Budgets
=========

8.1 Core cycle
--------------

The core cycle is 1111 ps. After 33 ps of setup uncertainty, 5% OCV, about
70 ps of clock to output and 20 ps of setup, about 920 ps remain for logic
and wire at SS. The matcher's path from its registered state to the grant,
count, level and occupancy registers is the longest by design.

8.2 Tile port budgets
---------------------

The tile's ports are timed against the top's stations, and the budgets below
are what the top's side of each path may use.

=================================  ========  ====================================
Ports                              Budget    Top's side of the path
=================================  ========  ====================================
``wr_*``, ``rd_*`` (in)            650 ps    Station register in the spine, up to
                                             about 150 um of wire to the pin
``rst_n`` (in)                     550 ps    Plain reset stage in the south band,
                                             to the tile's own reset stage
``rdata_*``, ``alloc_*`` (out)     600 ps    AND-OR with the facing tile, then the
                                             return station
``scan_*``                         500 ps    Idle in functional mode
=================================  ========  ====================================

The tile's side then keeps about 400 ps from pin to register, which covers the
port strip and the clock-gate enables of the input register.

The top also holds ``wr_*``, ``rd_*`` and ``rst_n`` steady for 60 ps after the
mean clock arrival at the tile's registers, in both modes, so that the hold delay of these
paths is built in the spine rather than in the crowded port strip. The top's
timing reads the tile's hold requirement at each pin from the tile's timing
view and repairs it there. Outputs and scan ports are held from 0 ps.

8.3 Static IR drop
------------------

The limit of 3% of the supply per rail is shared between the levels, 0.5%
inside a tile and 2.5% at the top, because the drops add. Each SRAM is taken
as 4 mW.

8.4 Threshold voltage
---------------------

Synthesis maps to LVT cells. Timing repair may use SLVT cells, which are held
to 32% of the cells of each level.

9 Protocol models
=================

Two Murphi models, written from this plan alongside the RTL, check the
slice's protocols cycle by cycle. ``alloc.m`` follows the allocation pipeline from
the read command and the matcher to the banks and back to the corrections.
``credit.m`` follows the credit link between the neighbor and one ingress
lane. ``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it on four threads with a limit of 300 s.
A model fails on any error, on a cover that is never reached, or on the time
limit. The models run outside CI.

9.1 Allocation model
--------------------

9.1.1 Content
~~~~~~~~~~~~~

Every cycle of the model is one core cycle. In it the queue manager presents
up to one read a lane, cells may arrive on each lane, and the slice performs
the read collision, the matcher, the bank accesses at B, the corrections at E
and the updates of the fill counts and full flags. Commands move through the
stages P, M, S, T, B, O and R with the timing of section 3.1, so a
read presented in cycle n lowers its count at the end of n + 1, reaches its
bank in n + 4 and has its correction applied in n + 7. A write granted in
cycle m reaches its bank in m + 3 and reaches E in m + 6, where its pointer
is registered or its correction applied. The matcher is the one of section 3.3, with the coarse
level scaled to the bank's capacity, so that at two addresses every count is
a level of its own.

The size is the smallest at which every kind of request meets another one,
and the limits on commands in flight keep the run within five minutes. Both
are listed below.

=====================  ==========  ==========================================
Parameter              Value       Reason
=====================  ==========  ==========================================
Lanes                  2           Two reads can name one bank, and a lane
                                   can be stalled behind a lower one
Banks                  3           Two reads can make two banks busy while a
                                   third is granted
Addresses a bank       2           A bank can fill, and a bank one short of
                                   full has one free address to read
Reads in flight        2           Reads from P until they leave, an
                                   unserved read until its correction
Writes and cells       2           Writes from M until E, with cells waiting
                                   for a grant
Misuse reads           1           Misuse reads between P and B at a time
=====================  ==========  ==========================================

A misuse read is a read of a pointer that the queue manager does not hold: a
repeated pointer or a read of a free address. It is chosen freely among the
free addresses and the addresses whose first read is still on its way to the
bank. Of two reads that name one bank in one cycle, the higher lane's read
loses.

9.1.2 Properties
~~~~~~~~~~~~~~~~

The properties are listed below. All of them hold.

===============================================  =============================
Property                                         Form
===============================================  =============================
No bank is read and written in one cycle         Assertion where a grant
                                                 meets a read of its stage
Each fill count equals the bitmap's set bits,    Invariant
plus the writes and less the reads in flight
before B, plus the dropped writes and less the
unserved reads from B to their correction
Each fill count equals its bitmap when no        Invariant
command of the bank is in flight
Each full flag equals ``count >= capacity``,     Invariant
where a count below zero counts as full
Every allocated address has exactly one holder   Invariant
(the queue manager, a write returning its
pointer, or a read on its way to the bank), and
a free address has none
A returned pointer names an allocated address    Assertion at E
that the queue manager does not already hold
A write is dropped only after a misuse read      Assertion at B
A stalled lane has no quiet bank with a free     Assertion at the matcher
address left to it
===============================================  =============================

The covers below are reached, so the checks are not vacuous: a write
dropped, a write dropped one cycle behind a stored write to the same bank, a
count below zero, a count above capacity, and a full bank. The second cover
is the case of the plan review (item 4): a bank one short of full, a misuse
read of its free address, and two writes granted to it in successive cycles
before the correction lands. The first write takes the address, the second
is dropped, and both corrections leave the count equal to the bitmap.

9.1.3 Result
~~~~~~~~~~~~

The run is summarized below.

==========  ==========  ===========  =======
Model       States      Rules fired  Time
==========  ==========  ===========  =======
alloc.m     1,958,334   15,015,706   182 s
==========  ==========  ===========  =======

9.1.4 Decisions
~~~~~~~~~~~~~~~

The model differs from the slice in the ways listed below. Each one either
gives the queue manager more freedom than it has or removes only copies of
states that behave alike.

- The queue manager may present a returned pointer in the cycle in which it
  appears at the port, one cycle earlier than it could. A read that loses a
  collision goes back to it at once.
- A served read leaves the model at B, because egress data is not modelled.
- Commands are kept by bank rather than by lane after P, because no two
  commands of one stage name one bank and a lane's number matters only to
  the matcher.
- A single waiting cell or a single read is placed on lane 0, and reads of
  two banks are taken in one lane order.
- A misuse read of an allocated address whose pointer is on its way back
  always frees that cell (section 9.1.5), so it is not chosen.
- Runs in which a misuse read frees a cell are not followed further. From
  then on the queue manager holds a pointer to a free address, which is the
  misuse case again.
- No-deadlock is checked as the stall assertion. A rumur liveness property
  was tried and its proof did not finish within the time limit at this size.

The model leaves out the egress data, the pointer's tag and lane, the
registers and counters, resets, and a third read or write in flight. More
banks, addresses or commands in flight take the run past five minutes.

9.1.5 Findings
~~~~~~~~~~~~~~

**A read of a free address can free a new cell.** Whether a read's address
is free is only known when the read reaches its bank. The failing trace,
with the queue manager's read being a misuse, was as follows.

=========  ====================================================================
Cycle      Event
=========  ====================================================================
m          Bank 0 is empty. Lane 0 is granted bank 0, and the queue manager
           presents a read of bank 0, address 0
m + 3      The write takes address 0 of bank 0
m + 4      The read reaches bank 0, finds address 0 set, reads the new cell and
           frees it
m + 7      The write's pointer reaches the queue manager and names a free
           address
=========  ====================================================================

Rule: a read is served if its address is set in the bank's bitmap when the
read reaches the bank in cycle n + 4. A read presented in cycle m or later,
before the write's pointer has reached the queue manager, that names the
address which a write granted in cycle m takes, returns that cell in cycle
n + 8 and frees it, and FREEREAD does not count it. The queue manager must
present only pointers that it holds, so this is outside the contract. The
outcome table of the Interface Specification, section 2.6, states the rule.
Test: the ``violations`` run has a repeated pointer that reaches its bank
after a write has taken its address, with the egress data, the pointers and
the counters checked against the reference model.

**A fill count that stops at zero leaks.** A read of a free address in an
empty bank lowers the count below zero. An RTL count that stops at zero
keeps 0, and the read's correction then raises it to 1 with the bank empty,
which the model reports at once. The trace is a single misuse read of an
empty bank, whose correction in cycle n + 7 leaves the count at 1.

Rule: the 9-bit fill count wraps. A value of 256 or more, which also holds a
count wrapped below zero, is full. At most one command of a bank enters the
pipeline in a cycle, and its correction comes six cycles after its count
update, so the count stays between -6 and 262 and the two cases never meet.
An empty bank that takes a read of a free address in cycle n is therefore
busy in cycle n + 1, reads as full from n + 2 to n + 7, and can be granted
again from n + 8. Test: the ``violations`` run reads a free address of an
empty bank while cells wait, and every grant and the FILL registers are
checked against the reference model.

9.2 Credit model
----------------

9.2.1 Content
~~~~~~~~~~~~~

The model holds one lane at full depth, D = 6 with the neighbor's turn-around
T = 2, so nothing is scaled. It contains the neighbor's credit count and its
launch register, the ingress port register, the buffer of D entries with its
read pointer one cycle behind the grant, the grant register with a stall
chosen freely each cycle, the data register that takes the entry after the
head when the lane was granted in the cycle before, and the credit port
register. Each cell carries a tag so that the order of grants is checked.
After a core reset the lane issues its D initial credits in cycles 32 to 37,
and the neighbor leaves its own reset in any cycle up to 31, so that it
counts from cycle 32. A core reset may fall in any cycle, and by the port
contract it also clears the neighbor's count and its cell in flight. In
eager runs the neighbor sends whenever it holds a credit and the lane is
never stalled.

9.2.2 Properties
~~~~~~~~~~~~~~~~

The properties are listed below. All of them hold.

===============================================  =============================
Property                                         Form
===============================================  =============================
A cell never arrives without a credit            Assertion at the port
A credit never overflows the neighbor's count,   Assertions
the lane's count of credits out, or the buffer
A credit is never sent while the neighbor is in  Assertion
reset
An initial credit never falls in the cycle of a  Assertion
returned credit
Every credit is held exactly once (count, cell   Invariant
in flight, buffer, grant, credit register, or
an initial credit still to issue)
Cells are granted in arrival order, each once    Assertion at the grant
With no stall, a cell is at the port in every    Invariant in eager runs
cycle from cycle 34 after reset
The neighbor can always send again               Liveness
===============================================  =============================

The covers of a full buffer and of a stalled lane holding all D cells are
reached.

9.2.3 Result
~~~~~~~~~~~~

The run is summarized below.

==========  ==========  ===========  =======
Model       States      Rules fired  Time
==========  ==========  ===========  =======
credit.m    2,270       19,779       < 1 s
==========  ==========  ===========  =======

9.2.4 Decisions and findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset is one step of the model. The cycles between ``rst_n`` falling
and the internal reset are left out, because everything that they touch is
cleared. Only one lane is modelled, because lanes share no credit state.

The model found no fault of the protocol. A neighbor that leaves reset in
cycle 32, one cycle late, misses the credit of cycle 32, and the model
reports a credit lost in the neighbor's reset. This confirms the contract
of the Interface Specification, section 2.2. Test: a neighbor that starts
counting in cycle 32 exactly and then sustains one cell a cycle.

9.3 Faulty variants
-------------------

Each check was also run once on a faulty copy of its model, to show that it
fails. These copies are not kept. They are listed below.

===============================================  ==============================
Fault                                            Check that failed
===============================================  ==============================
Full flag taken from the count before the        Stall assertion
cycle's updates
Fill count stopping at zero                      Fill count invariant
Buffer of D = 5 entries                          One cell a cycle without
                                                 stalls
Neighbor counting from cycle 33                  Credit lost in the neighbor's
                                                 reset
Data register always taking the head entry       Order of grants
Neighbor keeping its credits across a core       Every credit held once
reset
===============================================  ==============================
