.. ============================================================================
.. slice-place-5.rst
.. Slice on the tile's ECO views, spine foot at global route
.. ============================================================================

=========================================================
slice-place-5: slice on the tile's ECO views, spine foot
=========================================================

The slice was built with the committed flow (8 threads) from synthesis
through global route, twice, on the views of the tile's ECO layout
(runs/tile-route-3, sections 6 and 7):

- run A at commit 932597c (M5 grid offset 4.2 um), layer adjustments 0.25;
- run B at commit 932597c with the tile's layer adjustments (M2 0.30, M3
  0.25, M4 0.20, M5 to M7 0.15), the settings of the commit that records
  this run, on views written from the ECO layout at commit 4de751f (the
  same ECO figures as run A's views).

1 Figures
=========

==================================  ===================================
Stage                               Figure (run B)
==================================  ===================================
Placement                           setup +8.8 ps, TNS 0, 77% area
Clock tree                          539 delay buffers; registers 512.5
                                    to 565.9 ps at SS (mean 534.1 ps);
                                    tiles' registers -4.8 to +4.7 ps
                                    from the mean
Repair after the tree               setup -1.1 ps (TNS -1.5 ps), hold
                                    -10.1 ps, 15,886 hold buffers
                                    (17,884 endpoints), 79% area
Stage times                         floorplan 6 s, grid 113 s, global
                                    placement 473 s, scan 21 s,
                                    placement 236 s, clock tree 916 s
==================================  ===================================

2 Global route
==============

Run A (0.25 on every layer) ran its 30 congestion iterations, then took
the non-default rule off a clock net (``GRT-0273``) and began another 30; it
was stopped after about 70 minutes in that second round, with no report
written. Run B (the tile's adjustments) ended after its 30 iterations (32
minutes) with 410 overflowed gcell edges (548 tracks, 321 horizontal), in
x = 240 to 270 um and y = 0 to 60 um, and the stage stopped as it must
(``global route overflows by 548``, ``5_1_grt_failed.odb`` kept). The
scratch route of section 2's second paragraph gave the same figures on run
A's database, so the two runs' placements agree.

A scratch global route of run A's clock-tree database with only three
congestion iterations (6 threads) wrote its congestion map: 609 overflowed
gcell edges, 504 of them horizontal, all but a few in x = 240 to 260 um and
y = 0 to 50 um, that is, in the south band at the spine's east edge and at
the corner where the band meets the south-east tile. A second scratch
global route of the same database with the tile's layer adjustments and 30
iterations ended with 410 overflowed edges (548 tracks), in x = 240 to 270
um and y = 0 to 60 um. Moving the M5 straps off the spine's edges and
giving the router more tracks did not clear the column.

3 Cause, as read from the databases
===================================

Scripts over run A's and run B's clock-tree databases read:

- Cell area in 10 um bins of the south band is 73 to 98% at x = 210 to 250
  um and y = 0 to 30 um, and under 6% at x = 190 to 210 um. The dense block
  holds 1,793 scan flip-flops of an ingress lane's entries, 1,875 hold
  buffers (HB4xp67) and 482 OA222 cells, and ends at x = 252 um.
- 1,131 nets with all their pins in the south band span x = 250 um; their
  east ends are mostly hold buffers (546), repair buffers and the lane's
  entry and cell registers.
- Of the 15,886 hold buffers, 11,000 or so drive a scan input (SI): 6,308
  the entries' SI pins, about 4,300 the SI pins of the command, return and
  egress stages. A traced hold path at FF runs from one entry's QN to the
  next entry's SI in its chain, with no logic between: the two entries hang
  on different clock gates (the scan order is by location, set before the
  tree), and the capture branch arrives 35 to 60 ps later, with a delay
  buffer at its leaf. So nearly every chain hop gets a hold buffer.

- Tracing each scan input back through buffers to the flip-flop before it
  in its chain (run B): 12,282 of 15,912 hops join flip-flops on different
  clock-tree leaf nets, and 11,100 of those carry hold cells; of the 3,630
  hops within one leaf net, 1,261 do.

So the column overflows because the scan hops' hold buffers double the
cells of the lane block at the spine's east edge. This is a reading of the
databases; section 4 gives the probes that tested it.

4 Probes of the chain order and the hold margin
===============================================

Two scratch runs read run B's clock-tree database (6 threads each), took
out every hold cell on a scan hop (10,855 cells; hold cells that also drive
a functional pin stay), kept each chain's first and last flip-flop, grouped
the other members by clock-tree leaf net (groups in the order of their
first member, members in their old order), relinked the scan inputs
(13,533), and ran the flow's hold repair again, then detailed placement and
the flow's global route with run B's settings. Hops within one leaf net
rose from 3,630 to 14,520 of 15,912.

=====================  ======================  =======================================  ===========================
Hold margin of repair  Cells the repair added  After repair (estimated)                 Global route, 30 iterations
=====================  ======================  =======================================  ===========================
15 ps (the settings)   7,332                   setup -14.0 ps, hold +13.5 ps, 78% area  108 edges (127 tracks)
6 ps                   623                     setup -14.0 ps, hold +4.2 ps, 78% area   39 edges (43 tracks)
=====================  ======================  =======================================  ===========================

Both overflows stand in the same place as before (x = 240 to 260 um, y = 0
to 50 um), smaller. So the chain order and the margin on the scan hops
account for most of the spine foot's overflow, and neither probe clears it
alone. Setup fell from -1.1 to -14.0 ps in both probes; its paths were not
read. The probes are scratch scripts, not flow stages: the chain order by
leaf is not yet in the flow, and a margin of 6 ps would need a reason
against the flat-timing margin that the settings keep.

5 Not run
=========

No detailed route, ECO, GDS or sign-off of the slice.
