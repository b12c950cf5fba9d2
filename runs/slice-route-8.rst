.. ============================================================================
.. slice-route-8.rst
.. Slice of the fifth make signoff: the resistance-aware ECO route
.. ============================================================================

==================================================================
slice-route-8: the fifth make signoff, resistance-aware ECO route
==================================================================

The slice's part of ``make signoff THREADS=14`` at commit 37acc71, on a
clean clone whose build folder started as a copy of the fourth run's
(88db1a0; its stages before the ECO are the third run's, c7d5b5f, made at
14 threads from an empty folder). 37acc71 moves the slice's
``eco_critical_nets`` (resistance-aware layer assignment for the 10% most
critical nets in the ECO's incremental global route, runs/slice-route-7,
section 3) into an ECO-only settings file, flow/settings/sbuf_slice.eco.tcl,
which only the ECO stage reads, so the slice's settings file has again the
content that the stages before the ECO were built from. make therefore
redid only the ECO stages of both levels and what follows them. This is
not a build from an empty folder.

One sitting, 01:23 to 05:14 UTC on 2026-12-27, nothing stopped by hand.
At 04:11 UTC, during the slice's final stage, the clone was brought to
51a4386, which removes the slice's slack row from signoff/pending and
changes the README; no stage input changed, and the sign-offs and checks
ran from those files.

Figures below come from the run's logs and sign-off reports
(build/sbuf_slice/5_4_eco*.log, build/signoff/sbuf_slice/report.json,
build/flat, the console of ``make signoff``); the picture is
runs/images/sbuf_slice_route8.png.

1 Tile
======

eco.tcl changed (it now reads the ECO-only settings), so the tile's ECO
ran again: three rounds, the routes taking 2,307 s (one DRT-1231 stop in
the first session, as before), 1,060 s and 746 s at 14 threads. The
database's content matched tile-route-9's, so the tile's final stage and
views did not run again, and the slice's stages before its ECO kept their
inputs. The tile's sign-off, in the background beside the slice's ECO,
reads **SIGNOFF PASS** with 27 checks passed and tile-route-9's figures
(setup +6.1 ps, hold +7.1 ps, 61.7 mW).

2 ECO
=====

Round 1, on slice-route-6's routed database, logged the same repair as
the fourth run (setup -55.7 ps and hold -15.0 ps before it; 5 clock
drivers sized up; 15 slew buffers; 94 cells resized for setup, **+11.8
ps**; 377 hold buffers; 478 cells changed, 6,466 nets to route) and then
``ECO: incremental global route -allow_congestion -resistance_aware
-critical_nets_percentage 10``.

=========================  ==================================================
Route, session 1           stopped at DRT-1231 on
                           ``u_regs.counter[254]_reg/SE`` in pass 2 (16,976,
                           1,739 violations), as in slice-route-7
Route, session 2           0 violations after 8 passes (17,004, 1,732,
                           1,112, 58, 14, 14, 8, 0), 45 minutes, peak 32.7
                           GB; stage 5,295 s with both sessions and the
                           extraction
After round 1              setup **+10.0 ps**, TNS 0, hold +3.7 ps, no
                           limit miss, no router marker
Round 2                    not needed (no miss left)
Final stage, GDS           333 s, 14 s
=========================  ==================================================

The violation counts of both sessions equal those of the scratch route in
runs/slice-route-7, section 7 (5 and 10 threads), and the ECO's database
and the final database are byte for byte the scratch run's (equal SHA-256
of 5_4_eco.odb and 6_final.odb), so the detailed route gave the same
result at 14 threads as there.

3 Sign-off
==========

``signoff run signoff/sbuf_slice.toml`` (with the tile's run passed to the
level check) from about 04:14 to 04:57 UTC, from 51a4386, with no slack
row in signoff/pending: **SIGNOFF PASS**, 29 checks passed; not
applicable: frozen, antenna, rebuilt, faults, record.

=====================  ======================================================
Check                  Result
=====================  ======================================================
slack                  PASS: setup **+10.0 ps** at SS in func
                       (``u_matcher.g_bank[3].bank_full_reg`` to
                       ``u_matcher.g_bank[5].count[3]_reg/D``), +100.7 ps at
                       TT, +138.3 ps at FF; output setup +18.6 ps at SS;
                       hold +9.5 ps (SS), +10.3 ps (TT), **+3.7 ps** (FF);
                       shift mode passes at every corner (setup +925.1 ps
                       at SS)
clocks                 PASS: clock slew 58.5 ps at TT against 60, latency
                       538.1 ps, skew 73.0 ps, port skew 34.5 ps at SS
                       (at most 55.6)
ir                     PASS: VDD 1.55%, VSS 1.85% (at most 2.5%)
power                  PASS: 288.8 mW at TT on the workload
electrical             PASS: worst slew 311.8 ps at SS (at most 320)
levels                 PASS against the tile's PASS in this run
drc                    PASS (308 of 1,540 windows; 2,604 s into the run)
routing, lvs, rtl,     PASS
gatesim, mutants,
equiv, bench, goals,
sdc, constrained,
exceptions, and the
rest
=====================  ======================================================

The mutants check kept its known survivor (the ring node's request
synchroniser output inverted). Cell area 9,435.7 um2, 51,435 placed
cells, 78% utilisation of the core with the tiles.

4 The project's own checks
==========================

=====================  ======================================================
check-scan             PASS: every chain of both levels shifts (51 chains
                       at the slice, 24 of them through the tiles); both
                       bad inputs on the tile's netlist fail as they must
check-fourstate        PASS; without resets it fails as it must
check-flat             PASS: func SS setup +6.1 ps (a tile's SRAM
                       ``ce_in``, the tile's own worst path, which its
                       sign-off reads at +6.1 ps), hold +9.5 ps; func FF
                       setup +138.3 ps, hold +3.7 ps; shift SS hold +16.4
                       ps, shift FF hold +4.9 ps; the runs with a wrong tile
                       instance and with a reference register inside a tile
                       failed as they must. Reports in runs/flat.
check-metrics          PASS: 13 of 13 (IR sum 2.29%: tile 0.44% + slice
                       1.85%; SLVT 0.2% and 0.3% of cell area); the run on
                       IR figures over the limit failed as it must
=====================  ======================================================

make ended at 05:14 UTC with "signoff: every step passed".

5 What this run does not show
=============================

- The stages through the slice's detailed route were not rebuilt: they are
  the third run's (c7d5b5f, from an empty folder). No ``make signoff``
  has run from an empty build folder with the ECO of 88db1a0 or later;
  that row stays in signoff/pending.
- The ECO's route stopped once at DRT-1231 at each level, as in the
  fourth run, and eco_route.sh's second session routed clean; the
  weakness stays.
- The new hold and slew buffers' nets are still timed without wire until
  the ECO's route (15 unannotated drivers after the setup repair, as in
  slice-route-7); the route held the figure here.
- Hold at FF is +3.7 ps at both sign-off and flat timing, under the 4 to 6
  ps that flat timing has read worse than a block alone on other designs;
  here the flat figure equals the slice's own.
