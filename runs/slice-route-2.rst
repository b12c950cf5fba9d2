.. ============================================================================
.. slice-route-2.rst
.. Slice routed on the final tile views, first full sign-off
.. ============================================================================

==========================================================
slice-route-2: slice routed, first full sign-off
==========================================================

The slice of slice-route-1 section 5 (main build, 8 threads, commit ec67a21
flow, tile views of tile-route-4) was carried through its detailed route.
Its ECO stage was started and stopped, and the routed layout before any ECO
was taken through the final stage, GDS and a full sign-off run in a scratch
build, so that every check of the slice has run once.

1 Detailed route
================

The route ran 49 passes in 9,110 s with a peak of 35.3 GB. It ends at the
same 8 M6 spacing misses as slice-route-1: the slice's wires to four tile
pins (``north_command[211]``, ``[755]`` and the south pair) stand 0.065 um
from the tile's own M6 straps at both spine edges, where 0.072 um is asked
beside a wide strap. The pins were placed 0.08 um from the strap to their
centre, so 0.016 um short of the rule. The route spent its last 35 passes
on these 8.

==============================  ==============================================
On extracted parasitics         setup -53.5 ps (TNS -3,379.9 ps), hold -35.5
(before the ECO)                ps, 20 slew misses (worst 375.5 ps at
                                ``u_spine_command.data_out[80]_reg/D``)
Worst setup path                ``u_read_cmd.busy[15]_reg`` to
                                ``u_matcher.grant_bank[15]_reg/D``
Area                            115,342 um2 (78%)
==============================  ==============================================

2 ECO stage, stopped
====================

The repair ran as in the tile's stage and read setup -0.9 ps and hold +10.0
ps on the parasitics from before it:

======================================  ========================================
Slew repair                             11 buffers in 11 nets
Setup repair                            96 resized (85 by threshold voltage),
                                        2 cloned
Hold repair                             2,956 buffers (1,945 endpoints)
Cells changed                           3,059, and 12,712 cells beside them
Nets taken up                           19,425
======================================  ========================================

Its route reported 26,630 violations after the first pass (17 minutes) and
was still in its second pass 48 minutes in, on course to take about as long
as the full route. It was stopped, since with the final stage and sign-off
it would have run past the session. The ECO as built does not scale to the
slice: the neighbours' nets that it takes up against DRT-1231 (section 5 of
tile-route-4) are five times the changed nets here, and most of the changed
cells are hold buffers for misses that the route made (-10.6 ps on the
global route, -35.5 ps extracted).

3 Sign-off on the layout before the ECO
=======================================

In a scratch build, ``5_3_route.odb`` was copied as ``5_4_eco.odb`` and the
committed final and GDS stages ran on it (final 207 s, GDS 13 s). ``signoff
run signoff/sbuf_slice.toml -j 8`` then ran in full. Checks whose pending row
says "not reached" now fail on that row alone where nothing else failed
(size, placement, grid, macros, corners, lvs, constrained, exceptions, sdc,
antenna); those rows are taken out. The picture
``images/sbuf_slice_route2.png`` is this scratch layout after the final
stage. The rest:

=============  ==============================================================
Check          Result
=============  ==============================================================
lock, design,  pass
bench,
coverage,
mutants
lvs            the GDS's metal and vias traced to the cells' and the tiles'
               pins with no miss
rtl,           not run: Yosys refuses ``layout/final.v`` because the clock
structure,     stage names a net like a cell (``clkblock_0`` is both), so
crossings,     every check that reads the final netlist stopped
equiv, power,
ir
gatesim        synthesised netlist: every test fails at the first three
               clock edges (section 4); final netlist: not run (above)
parasitics     436 of 56,063 nets partly annotated, all ``clkdelayN``: the
               same naming fault (a net named like its buffer)
slack          setup -53.5 ps (158 endpoints, the matcher); hold -9.6 ps at
               SS, -25.5 ps at TT and -35.5 ps at FF (632 endpoints, tile
               read data into the return path's registers)
electrical     20 slew misses at SS, worst 375.5 ps
clocks         clock slew 80.2 ps at TT against 60 on 6 pins
               (``u_spine_command`` registers)
routing        the 8 M6 spacing misses of section 1
drc            M6.W.2 (maximum M6 width, 802 markers) and M7.W.2 (maximum M7
               width, 254) in the slice's own grid, on 308 of 1,540 windows;
               292,130 further markers lie in the 19 rules that stock blocks
               break too
levels         the tile's run says FAIL
=============  ==============================================================

The run took 38 minutes at 8 cores, the last 17 of them in drc.

A probe script then renamed the 449 nets that shared a cell's name (as the
committed clock stage now names them) in the same scratch database, and the
final and GDS stages ran again. ``signoff run --only`` on the checks that
had stopped, and on the timing checks, gave:

=============  ==============================================================
Check          Result (renamed nets, bench of section 4)
=============  ==============================================================
rtl,           pass
structure,
equiv,
parasitics,
gatesim
power          pass, 288.4 mW (246.4 mW of it in the four tiles)
crossings      pass once the entries name the layout's registers too
               (``u_ring_node.request_toggle*``); with the RTL names alone
               76 crossings were unlisted
slack          setup -57.1 ps at SS (141 endpoints, the matcher), output
               setup -39.1 ps (``scan_out[39]`` from a tile), hold -6.0 ps
               at SS and -6.5 ps at FF (26 endpoints)
ir             6.89% on VDD and 7.75% on VSS against 2.5%, worst inside the
               north tiles
clocks,        as above (80.2 ps clock slew on 6 pins, 20 slew misses)
electrical
=============  ==============================================================

With the nets annotated, hold before any ECO is -6.5 ps, not -35.5 ps. The
flow's own ECO read its SPEF with the same unreadable names, so most of its
2,956 hold buffers answered misses that are not there.

4 Gate-level simulation of the synthesised netlist
==================================================

Every test, from every power-up draw, stopped on the bank's assertion that
no bank is read and written in one cycle, at the first, second or third
clock edge. A probe build traced it: the bank's reset comes from the tile's
plain reset register, behind the slice's synchronizer and its two plain
stages, so for up to four edges after power-up it holds a random 1 and
arms the assertion while the command registers still hold power-up values.
The RTL bench fails the same way once its flops power up at random; the
sign-off bench runs it from zeros. After those edges both builds run
clean to the bench's end with its usual figures.

Nothing in the design is defined before reset has been held (the
interface's reset section), so the bench now arms the design's assertions
after eight cycles of its reset (``tb/sbuf_tb.sv``). In the probe build that
passed all 50 runs (10 tests from zeros, ones and three seeds) on the RTL
and on the synthesised netlist, and a read and a write forced into one bank
at 300 ns were still caught. Sign-off's gatesim then passed on both
netlists (section 3, renamed nets).

5 Flat timing
=============

``make check-flat`` ran on this sign-off's netlists and SPEF and on the
tile's sign-off (tile-route-4), 11 minutes in all:

===========  ===========  ===========  ==========  ============
Mode         Corner       Setup WNS    Hold WNS    Hold TNS
===========  ===========  ===========  ==========  ============
func         SS           -53.5 ps     -59.3 ps    -13,691 ps
func         FF           +170.9 ps    -69.9 ps    -49,164 ps
shift        SS           +902.5 ps    +7.8 ps     0
shift        FF           +1,002.4 ps  -6.0 ps     -72.8 ps
===========  ===========  ===========  ==========  ============

Each run also fails on the 436 partly annotated ``clkdelayN`` nets. On the
layout with renamed nets (section 3) every net is annotated:

===========  ===========  ===========  ==========  ============
Mode         Corner       Setup WNS    Hold WNS    Hold TNS
===========  ===========  ===========  ==========  ============
func         SS           -57.1 ps     +3.2 ps     0
func         FF           +108.8 ps    -8.4 ps     -70.0 ps
shift        SS           +902.6 ps    +6.8 ps     0
shift        FF           +1,002.4 ps  -4.9 ps     -10.8 ps
===========  ===========  ===========  ==========  ============

Flat hold at FF is 1.9 ps worse than the slice read alone (-6.5 ps). The
runs with a wrong tile instance failed as they must.

6 Scan shift and metrics
========================

On the renamed layout, ``make check-scan-slice`` shifted all 51 chains
(15,939 scan flip-flops in the slice and 3,269 in each tile, the tiles'
chains linked in) and every one passed. ``make check-metrics`` passed 12 of
13 metrics (SLVT 0.1% in the tile and 0.2% in the slice, channels 8.64 um,
spine 69.98 um; slice skew 75.5 ps and insertion 512.8 ps) and failed on
the IR sum: 0.44% in the tile and 7.75% in the slice, 8.19% against 3%.
Both checks' bad cases failed as they must.

7 Open
======

The net names and the pin spacing are fixed in the flow (tile-route-5),
and the bench and crossing entries are mended, but no slice layout has been
built from the committed flow since. Open:

- the setup path in the matcher (-57.1 ps), the scan output path
  (-39.1 ps), hold (-6.5 ps) and the slew misses, which the ECO must close
  on a layout whose parasitics are read in full;
- an ECO route that takes up fewer nets (19,425 here);
- the static drop of 7.75%, three times the limit;
- the maximum-width markers on M6 and M7 in the slice's grid;
- the clock slew on the spine command registers.
