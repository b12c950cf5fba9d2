.. ============================================================================
.. slice-route-9.rst
.. make signoff from an empty build folder at c9a6f65, stopped in the slice's ECO
.. ============================================================================

==========================================================================
slice-route-9: make signoff from an empty build folder, stopped in the ECO
==========================================================================

``make signoff THREADS=14`` on a clean clone of 0fcb6a2, pulled to c9a6f65
at 11:53 UTC (commits that change no stage input: the fill check and the
Interface Specification), from an empty build folder on a newly set-up
machine (AMD EPYC, 15 cores, 48 GB), from 11:49 UTC on 2026-12-27. Its
stage inputs are those of 37acc71, whose run made slice-route-8. Beside
it ran the CI run of c9a6f65 (11:56 to 12:10 UTC, at nice 10) and one
repeat of the slice's global route (section 3). It was stopped by hand
in the slice's ECO stage (section 4), to land within the working time.

1 Tile
======

Every tile stage gave tile-route-9's figures to the digit: the detailed
route ended at 8 markers after 40 passes; the ECO's rounds read setup -2.9
ps and hold -11.4 ps after round 1 (its route stopping once at DRT-1231,
on ``g_bank[1].u_bank.bitmap[174]_reg/SE``), +5.8 and +7.6 ps after round 2
(one net too close to an SRAM clock climb), and +6.1 and +7.4 ps after
round 3, with no net too close to a climb. The tile's sign-off inside
``make signoff`` read **SIGNOFF PASS**, 27 checks, with setup +6.1 ps, hold
+7.1 ps, 61.7 mW and the same 17 figures as before: runs/signoff.csv came
out unchanged.

=========================  ==========
Stage                      Time (s)
=========================  ==========
Synthesis to placement     265
Clock tree                 322
Global route               760
Clock aim                  555
Detailed route             3,279
ECO round 1 (route)        104 (2,913)
ECO round 2 (route)        82 (1,382)
ECO round 3 (route)        68 (896)
Final, GDS, three views    164
=========================  ==========

The routes took longer than tile-route-9's (2,505 s for the detailed
route, 2,307, 1,060 and 746 s for the ECO's), partly with the CI run
beside the detailed route.

2 Slice
=======

The slice's stages through the clock tree gave slice-route-6's figures:
435 delay buffers, registers from 534.5 to 591.3 ps (mean 561.7 ps), the
tiles' registers from -5.1 to +6.8 ps of that mean, 27 chains. From the
global route on, the figures differ from slice-route-6's (the third run,
c7d5b5f, from an empty folder on the earlier machine, whose stages
slice-route-7 and slice-route-8 reused):

==========================  ========================  ========================
Stage                       This run                  slice-route-6
==========================  ========================  ========================
Global route                no overflow; setup        no overflow; setup
                            -50.9 ps, hold -7.8 ps,   -38.8 ps, hold -6.5 ps
                            234 s                     246 s
Detailed route              0 violations after 9      0 after 8 passes
                            passes (27,755, 4,631,    (27,450, 4,477, 3,331,
                            3,451, 168, 39, 17, 17,   123, 18, 8, 8, 0),
                            10, 0), 3,143 s, peak     3,534 s, peak 30.5 GB
                            37.1 GB
ECO round 1, before         setup -49.1 ps (TNS       setup -55.7 ps (TNS
                            -1,890.2 ps), hold -14.5  -2,755.9 ps), hold -15.0
                            ps                        ps
ECO round 1, repair         13 slew buffers (16       flow of c7d5b5f; under
                            nets), 105 cells resized  37acc71's flow (slice-
                            for setup (22 up, 83      route-8): +11.8 ps,
                            threshold swaps) to       478 cells changed,
                            +12.6 ps, 397 hold        6,466 nets
                            buffers (+5.0 ps), 8
                            drivers sized up for
                            slew; 502 cells changed,
                            6,430 nets
==========================  ========================  ========================

The repair left one slew miss that it did not size, at ``_40196_/Y`` (a
NAND2x1 driving ``wire25669``). After the setup repair 13 drivers were
unannotated and 13 partly unannotated, after the hold repair 410 and 398.

Which stage first differs from the third run's is not known: that run's
databases were on the earlier machine, and no hashes of them were
recorded. Section 5 gives this run's.

3 Global route repeated
=======================

The slice's global route stage (``flow/global_route.tcl``, 14 threads) run
again on this run's clock-tree database, in a scratch folder, gave a
database equal to this run's byte for byte (SHA-256) and the same timing
report. So on this machine that stage repeats; it does not explain the
difference from slice-route-6.

4 Stopped
=========

The ECO's route began at 16:18 UTC on 6,430 nets. Its first session
stopped at DRT-1231 on ``u_spine_command.data_out[98]_reg/SE`` before its
first pass ended (16:33 UTC), and the second session, with that pin's net
``net20537`` taken up as well, had started when the run was stopped by hand
at 16:43 UTC (``kill`` of make's process group), 4 h 54 min after its
start. make deleted the unfinished ECO stage's database; the slice's
stages through the detailed route are kept. Run again on the same build
folder, make begins at the slice's ECO stage.

Not run in this make signoff: the rest of the slice's ECO, its final stage
and GDS, the slice's sign-off, check-scan, check-fourstate, check-fill,
check-flat and check-metrics. check-fill and the CI run's checks ran on
their own (runs/fill-check-1).

5 Hashes
========

SHA-256 of this run's results, for a later run to compare:

.. code-block:: text

   e2e7baaa6c3f4cd8b1f5ee4240422ca0abf51e442a3d17f814c25f449b851843  sbuf_tile/1_synth.v
   9966bae64ea4d3a95dc8164ccb4146d3623eb448365a3cce01b5e9e8180910ef  sbuf_tile/2_floorplan.odb
   6c4b19136ad4912ec9e8ac68de06b698dcb4e82d166c44a605d3b1a41f232a54  sbuf_tile/2_pdn.odb
   8046a9a22a8bb164b35862568dfa6cf2fc47645e0653edb987cac0bf7a1659cd  sbuf_tile/3_global_place.odb
   6b0ff68b0aea4d8a6bc90dd5f65f83ae96d21e75b34838280fb36d6a9f4cdf39  sbuf_tile/3_place.odb
   f07d94a801bb6b5fe43c311b33965e670e2e57d7ca3d09dac4cc41eac2ede676  sbuf_tile/3_scan.odb
   b7b7f70420d02dfdb5ff14dd7c23cd4d90b896cc81427222fa4ae4e0e78ebf92  sbuf_tile/4_cts.odb
   7b68c1560636e4010233359af4587fa2579ef5c72c6cc7e18e2810dcd18c34a3  sbuf_tile/5_1_grt.odb
   2ad7b87d5c21969a1ff4930d30fbd39f17183e6d993eaad593d8e9b89c9e3734  sbuf_tile/5_2_aim.odb
   f03e420897bb749f98ea46d84b44af051f1a7e90d8c81afdfbd3a7fbeb3fd2c7  sbuf_tile/5_3_route.odb
   d999c72378b7eaa2b410ff9f510d6289d3eda666105421ed93bf3face3cf7e2c  sbuf_tile/5_4_eco.odb
   96e39c282e51de56880ec0e4bca7f5527867251a5e45adfb0ce5d4747e05ad36  sbuf_tile/6_final.odb
   b515758583cf51479a5cd51815cc24686a68a656c06fa07d3d9a91971108db6e  sbuf_tile/6_final.gds
   d6c3b045a6203abcbe60b4cc534549ee5936be9ec78e9eedce7acd75f9decdc0  sbuf_tile/views/sbuf_tile.lef
   fa3466c006ddb152791530d68134ceb861fb3d6c52c72cb905fcef468067f30a  sbuf_tile/views/sbuf_tile_fast.lib
   14e7b9b2014b9271757b3e4de3996c60802c819553c3059e3f7adb32e97ff584  sbuf_tile/views/sbuf_tile_slow.lib
   58645b466863a120a1498f2825c56ad188761ca938bf5435c9c784a6fea64e04  sbuf_tile/views/sbuf_tile_typical.lib
   abc8cc6a822d9f25740dbe0f4812fb4cedb277907a2878087c1f2c4ac2353b58  sbuf_slice/1_synth.v
   6f8998082d482bb152a7abdba4ed250cb9c2a9973e1684775229f5080660b615  sbuf_slice/2_floorplan.odb
   d56b6fb895a142f35d060f28cacd20f579b05cb03ccd3f42d16318c029c8aab7  sbuf_slice/2_pdn.odb
   1de8701021e14d911bf4d287ac2bd7282d3229a21024890e3e6c291251f33162  sbuf_slice/3_global_place.odb
   2ea4196efdcfdb69251bf862315f81510b6b5a5fae8f83e29f59f55fc0a91280  sbuf_slice/3_place.odb
   a8068e63363b7ea4bb293c3bef0dd218b088a16f7fe63b15173f0dc1c085359d  sbuf_slice/3_scan.odb
   e09be1da720c8e56bd1cbeb602fd7cb1698c2c15b8c1ad7b85a7f201577d4985  sbuf_slice/4_cts.odb
   ec7c3b1633b1e969238f3f234400af9703ac8444349b25f9b31429e291d7f27c  sbuf_slice/5_1_grt.odb
   962fdb376d5e8cb8b8a83bae1baee12e72c64195c75798881dbffb8938a4ef3e  sbuf_slice/5_2_aim.odb
   a2d709bfac8491fbe94d699d89174f5929ac453614dac3b05de2f0ac5562123c  sbuf_slice/5_3_route.odb
   2a154894a238d004d160910d1599fe877a4e8f15262623658e70ca50771e8630  sbuf_slice/5_4_eco_grt.odb
