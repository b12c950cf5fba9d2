# Figurine-SBUF

Figurine-SBUF is one slice of the 4 MB shared cell buffer of a 25.6 Tb/s
switch. It stores 256-bit cells in 16 single-port banks of 256 cells, takes
four writes and four reads in every cycle of its 900 MHz core clock, and
returns a 12-bit pointer for every cell that it stores. A one-cycle matcher
gives each arriving cell a bank that no read uses in that cycle, preferring
the emptiest. The banks sit in four hardened bank tiles (`sbuf_tile`, eight
fakeram_256x128 SRAMs each) under the top `sbuf_slice`. The design is built
in ASAP7 and is timed at SS (0.63 V, 100 C).

![Routed bank tile after its three ECO rounds, with fill, from `make signoff` on a clean checkout (tile-route-9, c7d5b5f)](runs/images/sbuf_tile_route9.png)

The specification is [doc/plan.rst](doc/plan.rst) (function, pipeline,
floorplan, clocking and budgets) with
[doc/interface.rst](doc/interface.rst) (ports, registers and every outcome at
the ports). [doc/design_review.rst](doc/design_review.rst) lists the faults
found in the plan and the test or run that covers each.

## Status

Both levels are signed off by `make signoff`: in its fifth run (commit
37acc71) every step passed, the tile (tile-route-9) and the slice
(slice-route-8) each read SIGNOFF PASS, and the project's own checks
(flat timing, scan shift, four-state reset simulation and the metrics)
passed. That run started from a copy of an earlier run's build folder,
so it rebuilt only the ECO stages and what follows them; no `make
signoff` from an empty build folder has yet run the ECO of 88db1a0 or
later to its end (below). The RTL is frozen (see below).

A `make signoff THREADS=14` from an empty build folder at c9a6f65 (the
stage inputs of 37acc71), on a newly set-up machine from 11:49 UTC on
2026-12-27, was stopped by hand in the slice's ECO route after 4 h 54
min (runs/slice-route-9). Its tile repeated tile-route-9's figures at
every stage and read SIGNOFF PASS again. Its slice repeated slice-route-6's
figures through the clock tree, but from the global route on they differ
(setup -50.9 ps against -38.8 ps; -49.1 ps before the ECO against -55.7
ps), so slice-route-8's layout, signed off on slice-route-6's stages, has
not been rebuilt from an empty folder. The global route stage repeated
byte for byte on this machine from that run's clock-tree database; which
stage first differs from the third run's is not known, since that run's
databases are gone and no hashes of them were kept. This run's hashes are
in its record. (A run from an empty folder at e8d856c, on the earlier
machine, was stopped by hand after the tile's detailed route; its tile
databases through that route were the third run's byte for byte.)

`make signoff` has run five times, each on a clean clone. The first three
started from an empty build folder at `THREADS=14`:

- commit 8d4fe9b, from 20:30 UTC on 2026-12-25, 4 hours 55 minutes: runs
  tile-route-7 and slice-route-4. It failed on both sign-offs, check-scan
  and check-flat.
- commit 4aa994c, from 01:53 UTC on 2026-12-26: runs tile-route-8 and
  slice-route-5. The tile signed off. The run was stopped by hand six
  minutes into the slice's sign-off; the rest of that sign-off ran
  afterwards as partial runs on the same layout (runs/slice-route-5,
  section 4).
- commit c7d5b5f, with the ECO's clock mending, its 12 ps setup margin and
  second round at the slice (0d9d914), and the clock-port buffer and
  per-tile clock drivers (9a00514): runs tile-route-9 and slice-route-6.
  It ran in two sittings on one build folder, from 07:46 to 13:16 UTC on
  2026-12-26 (stopped by hand in the slice's ECO) and from 13:40 to
  16:50 UTC (make resumed at the slice's ECO stage). It failed on
  signoff-slice (setup -9.9 ps) and check-flat; the tile's sign-off,
  check-scan, check-fourstate and check-metrics passed.

The last two each started on a copy of the run before's build folder, so
make redid only the stages whose inputs' content had changed, the ECO
stages of both levels and what follows them; their stages before the ECO
are the third run's:

- commit 88db1a0 (the ECO's sizing-only setup repair), `THREADS=8`, from
  16:53 to 19:06 UTC on 2026-12-26 (stopped by hand in the slice's ECO
  route) and from 19:25 to 22:58 UTC, its sign-offs and checks from
  0bea680: runs tile-route-9 (the tile's ECO gave the same database) and
  slice-route-7. It failed on check-flat alone (setup -8.5 ps); the
  slice's sign-off returned OPEN on the same paths.
- commit 37acc71 (the slice's ECO with resistance-aware layer assignment,
  in an ECO-only settings file), `THREADS=14`, from 01:23 to 05:14 UTC on
  2026-12-27 in one sitting, its sign-offs and checks from 51a4386 (the
  slack row taken out of signoff/pending during the slice's final stage):
  runs tile-route-9 (the same database again) and slice-route-8. **Every
  step passed.**

The tile (tile-route-9, c7d5b5f) reads SIGNOFF PASS with 27 checks
passed, in the third, fourth and fifth runs: setup +6.1 ps and hold +7.1
ps in every mode and corner, routing with no marker, DRC, LVS, IR drop
(0.44% against 0.5%), clocks, electrical, gate-level simulation, bench,
coverage and mutants. The buffer at its clock port takes the pin from
23.5 fF to 3.2 fF in the fast view and the latency from 277.2 to 267.0
ps. Its ECO needed three rounds: the first round's route stopped once at
DRT-1231 (on a scan enable pin), the second left one net too close to an
SRAM clock climb, and the third routed that net clear.

The slice (slice-route-8: flow of 37acc71, sign-off from 51a4386) reads
SIGNOFF PASS with 29 checks passed: setup +10.0 ps at SS in func (a
matcher register path; TT +100.7 ps, FF +138.3 ps), hold +9.5 ps (SS),
+10.3 ps (TT) and +3.7 ps (FF), shift mode passing at every corner; clock
slew 58.5 ps at TT against 60, latency 538.1 ps, skew 73.0 ps, port skew
34.5 ps; IR drop 1.85% on VSS and 1.55% on VDD against 2.5%; 288.8 mW;
routing, DRC, LVS, levels (against the tile's PASS), electrical,
equivalence, gate-level simulation, bench, goals, coverage and mutants
(runs/slice-route-8).

How the slice got there (runs/slice-route-6, slice-route-7, slice-eco-2):
the read command's input paths, from the read ports on the south edge to
`u_read_cmd.busy`, were the last setup misses. In slice-route-6 the ECO's
pin swaps and clones left swapped pins with no wire in the SPEF that the
ECO times, so its +7.8 and +12.2 ps went to -9.9 ps at sign-off; the ECO
has since repaired setup by sizing and threshold swaps alone (88db1a0).
In slice-route-7 that repair read +11.8 ps, and its route gave -8.8 ps
(-8.5 at sign-off): a resized buffer's input net from the read port, on
M4 for 93 um after the main route, got 95 um on M2 from the ECO's
incremental global route. With resistance-aware layer assignment for the
10% most critical nets (`eco_critical_nets`, in the slice's ECO-only
settings, flow/settings/sbuf_slice.eco.tcl, which only the ECO stage
reads), the same nets go to M6 and M7, and the route keeps the repair's
figure: +10.0 ps after it. The fifth run's ECO and final databases are
byte for byte those of the scratch route of that round (5 and 10
threads, runs/slice-route-7, section 7), though this run routed at 14.
slice-eco-2, a scratch build with one more round of the sizing-only ECO,
had read SIGNOFF PASS at +0.6 ps (runs/slice-eco-2).

The project's own checks in the fifth run: check-scan passes (every
chain of both levels shifts, and both bad inputs on the tile fail), the
four-state simulation passes, and all 13 metrics pass (IR sum 2.29%
against 3%, SLVT 0.2% and 0.3%). Flat timing passes in both modes at SS
and FF: func SS setup +6.1 ps on a tile's SRAM input (the tile's own
worst path, +6.1 ps at its sign-off), func FF hold +3.7 ps. The check
counts the input budgets from the register that a slice-level session
chooses (checks/port_reference.tcl) and fails on a reference register
inside a tile: in the flat netlist the tiles' 13,108 registers moved the
clock's mean arrival 13.1 ps later, which had made flat timing read
-24.3 ps where sign-off read -9.9 ps on slice-route-6. On slice-eco-2's
layout the check read -1.4 ps where sign-off read +0.6 ps, the 2 ps
being the two sessions' choice of reference register near one mean
(runs/slice-eco-2, section 4).

Each fill count is compared with its bank's bitmap in every run of the
slice's bench on the RTL by `make check-fill` (part of `make ci` and
`make signoff`): a checker bound into the slice for RTL runs only
(tb/sbuf_fill_check.sv), which the sign-off's bench, gate-level and
mutant runs do not build. At c9a6f65 it found no mismatch in the ten
runs, and both bad inputs, a count raised by one, fail
(runs/fill-check-1). The netlists and mutants are not checked this way.

The ECO route stopped at DRT-1231 in each slice build since slice-route-3
and in tile-route-9, each stop costing a route session (about 20 minutes
at the slice); in slice-route-6 once in each round, and in slice-route-7
and slice-route-8 once in round 1. In slice-route-5 the three pins were
scan inputs of flip-flops that no repair touched, 1.6 to 5 um from the
nearest changed cell, with their nets' wires kept; no rule read from the
database singles such pins out in advance (runs/slice-route-5, section
5), so this stays a weakness of the ECO stage.

Every open item stands in [signoff/pending](signoff/pending). The figures
below come from the runs named, recorded in [runs/](runs/README.rst), at
the commit that each row names.

![Slice on tile-route-9's views after one ECO round with resistance-aware layer assignment, with fill, from the fifth `make signoff` (slice-route-8, 37acc71)](runs/images/sbuf_slice_route8.png)

| Target                                         | Required          | Measured                           | Run (commit)              |
|------------------------------------------------|-------------------|------------------------------------|---------------------------|
| Writes sustained                               | 4.0 cells a cycle | 4.0                                | bench `workload` (8685755) |
| Reads sustained                                | 4.0 cells a cycle | 4.0                                | bench `workload` (8685755) |
| Read latency, all 16 banks                     | same, at most 9   | 8 to 8 cycles                      | bench `workload` (8685755) |
| No bank read and written in one cycle          | assertion         | holds in all 10 bench runs         | bench (8685755)           |
| Mutants caught, slice (all / control)          | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20              | `signoff --only mutants` (156c07c) |
| Mutants caught, tile (all / control)           | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20              | `signoff --only mutants` (156c07c) |
| Line and branch coverage                       | 90%               | 100% / 100%                        | `signoff --only coverage` (156c07c) |
| No control output unknown after reset          | none              | none in 353 core and 96 ring cycles | `make check-fourstate` (4b45fcb, CI) |
| Fill count equals its bitmap when nothing of its bank is in flight | no mismatch | none in all 10 bench runs on the RTL (868,917 bank-cycles compared, 49,829 with a count above 0); both bad inputs fail | `make check-fill` (c9a6f65, CI), runs/fill-check-1 |
| Tile setup after clock tree (estimated)        | met               | +22.0 ps, hold +5.0 ps             | tile-route-2 (e21540b)    |
| Tile global route overflow                     | none              | 0                                  | tile-route-2 (e21540b)    |
| Tile detailed route                            | no violation      | 0 after 27 passes                  | tile-route-3 (a1b8b07)    |
| Tile setup, extracted (SS), second route       | met               | +5.0 ps                            | tile-route-2 (4b45fcb)    |
| Tile hold, extracted (FF), second route        | met               | -68.6 ps at SRAM inputs            | tile-route-2 (4b45fcb)    |
| Tile setup / hold, extracted, before the ECO   | met               | -20.4 ps / -5.7 ps                 | tile-route-3 (a1b8b07)    |
| Tile sign-off verdict                          | SIGNOFF PASS      | SIGNOFF PASS, 27 checks passed     | sign-off, tile-route-9 (c7d5b5f, `make signoff`) |
| Tile setup / hold, sign-off                    | met               | +6.1 ps / +7.1 ps, every mode and corner | sign-off, tile-route-9 (c7d5b5f, `make signoff`) |
| Tile slew limit, sign-off                      | none over         | none over, worst 313 ps (SS) against 320 | sign-off, tile-route-9 (c7d5b5f) |
| Tile routing / DRC / LVS, sign-off             | no violation      | pass, no marker / pass (57 of 285 windows) / pass | sign-off, tile-route-9 (c7d5b5f) |
| Tile static IR drop / power (sign-off)         | at most 0.5%      | 0.44% / 61.7 mW                    | sign-off, tile-route-9 (c7d5b5f) |
| Tile clock latency / skew / slew / port skew (sign-off) | see specification | 267.0 ps / 53.4 ps / 53.2 ps / 23.5 ps | sign-off, tile-route-9 (c7d5b5f) |
| Tile SRAMs against registers at FF (estimated) | see specification | -5.4 to -1.3 ps (before: about +130 ps) | tile-route-3 (a1b8b07) |
| Tile from a clean checkout: global route / detailed route | met, no violation | no overflow / 8 markers after 40 passes, taken up by the ECO | tile-route-9 (c7d5b5f) |
| Tile after the ECO (flow, extracted)           | met, no violation | setup +6.1 ps, hold +7.4 ps, no slew miss / 0 router markers and no net too close to a climb after 3 rounds | tile-route-9 (c7d5b5f) |
| Tile utilization                               | 53% at floorplan  | 52.6% at floorplan, 55.7% placed   | tile-route-2 (c3cda51)    |
| Slice setup after the tree and chain order (estimated) | met       | +0.5 ps, hold +6.2 ps, 4,490 hold cells | slice-route-4 (8d4fe9b) |
| Slice global route overflow                    | none              | 0                                  | slice-route-4 (8d4fe9b)   |
| Slice detailed route                           | no violation      | 0 after 8 passes (55 minutes at 14 threads) | slice-route-4 (8d4fe9b) |
| Slice from a clean checkout at c7d5b5f: global route / detailed route | no overflow, no violation | no overflow (setup -38.8 ps) / 0 after 8 passes (59 minutes) | slice-route-6 (c7d5b5f) |
| Slice sign-off verdict                         | SIGNOFF PASS      | SIGNOFF PASS, 29 checks passed     | sign-off, slice-route-8 (37acc71's flow, 51a4386, `make signoff`) |
| Slice sign-off verdict, scratch layout (one more sizing-only ECO round on slice-route-6) | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, setup +0.6 ps / hold +5.0 ps | sign-off from 4ac49df, slice-eco-2 |
| Slice setup / hold, sign-off                   | met               | +10.0 ps (SS; TT +100.7 ps, FF +138.3 ps) / +3.7 ps (FF; SS +9.5 ps), both modes | sign-off, slice-route-8 (37acc71's flow, 51a4386, `make signoff`) |
| Slice setup / hold, sign-off, fourth run       | met               | -8.5 ps (SS, 2 input paths; TT +70.4 ps) / +4.9 ps (every corner) | sign-off, slice-route-7 (88db1a0's flow, 0bea680, `make signoff`) |
| Slice routing / LVS / DRC, sign-off            | pass              | pass / pass / pass (no judged marker on 308 of 1,540 windows) | sign-off, slice-route-8 (51a4386) |
| Slice static IR drop / power, sign-off         | at most 2.5%      | 1.85% (VSS), 1.55% (VDD) / 288.8 mW | sign-off, slice-route-8 (51a4386) |
| Slice clock latency / skew / slew / port skew (sign-off) | see specification | 538.1 ps / 73.0 ps / 58.5 ps at TT (60 allowed) / 34.5 ps | sign-off, slice-route-8 (51a4386) |
| Slice ECO stage (flow of c7d5b5f)              | few nets, no violation | round 1: 473 cells changed, 6,388 nets, +7.8 ps / +5.0 ps before its route, -5.6 ps / +4.7 ps after; round 2: 10 cells, 253 nets, +12.2 ps before, -10.2 ps / +5.1 ps after, no marker | slice-route-6 (c7d5b5f) |
| Slice ECO stage (flow of 88db1a0)              | few nets, no violation | round 1: 478 cells changed, 6,466 nets, +11.8 ps / +5.0 ps before its route, -8.8 ps / +3.9 ps after; round 2: 29 cells, 471 nets, -8.8 ps before (nothing left to size), -9.6 ps / +4.9 ps after, no marker | slice-route-7 (88db1a0) |
| Slice ECO round 1 timed on its guides, layer assignment by congestion / resistance-aware (10%) | met | -7.9 ps / +3.9 ps (`busy[13]`: -5.7 / +16.7 ps) | slice-route-7, section 3 (scratch, 360d14b's setting) |
| Slice ECO round 1 with resistance-aware assignment, routed (scratch) | met | setup +10.0 ps, hold +3.7 ps (flow and sign-off's slack check alone); 0 router markers | slice-route-7, section 7 (f2f30c9) |
| Slice ECO stage (flow of 37acc71)              | few nets, no violation | round 1: 478 cells changed, 6,466 nets, +11.8 ps / +5.0 ps before its route, +10.0 ps / +3.7 ps after, 0 router markers; no second round | slice-route-8 (37acc71) |
| Flat timing, func SS setup / func FF hold; shift | met             | +6.1 ps (a tile's SRAM input) / +3.7 ps; shift SS and FF pass (slice-route-7: -8.5 ps; slice-route-6: -24.3 ps before budgets counted from the slice's registers, -9.8 ps after) | `make check-flat` in the fifth `make signoff` (51a4386), tile-route-9 and slice-route-8; reports in runs/flat |
| Slice scan chains                              | all shift         | 51 of 51, with the tile's 6 in each tile | `make check-scan` in `make signoff`, slice-route-8 (51a4386) |
| Sum of IR drops of both levels                 | at most 3%        | 2.29% (tile 0.44%, slice 1.85%)    | `make check-metrics`, tile-route-9 and slice-route-8 (51a4386) |
| Channel between south and north tiles          | at most 12 um     | 8.64 um                            | slice floorplan           |
| SLVT share                                     | at most 32%       | tile 0.2%, slice 0.3% of cell area | `make check-metrics`, tile-route-9 and slice-route-8 (51a4386) |
| Scan chains per domain                         | about 600, within 10% | tile 6 chains of 544 to 545, all shift correctly | `make check-scan`, tile-route-9 (c7d5b5f) |

Closed: the specification, the reference model and the Murphi models, the
full RTL, the testbench with its ten runs, the constraints by mode, the
sign-off configuration, both levels' flows through GDS (the tile's views
too), run by `make signoff` from a clean checkout, the tile's SRAM clocks
with a repeater at each channel's top, fed by a foot buffer aimed on the
global route, the ECO stage with its patches kept, a session for each
route attempt and a check of the spacing beside wide rule wires, the
slice's clock trees, grid and scan chains ordered by clock-tree leaf, the
spine foot's overflow (design-review finding 9), and the project's own
checks (four-state reset simulation, the fill check, scan shift, flat
timing, and the SLVT, utilization, channel, skew and IR-sum metrics), each
seen to fail on a bad input. Both levels are signed off by `make signoff` (fifth run,
37acc71): the tile (tile-route-9, SIGNOFF PASS in the third, fourth and
fifth runs) and the slice (slice-route-8, SIGNOFF PASS), with flat timing,
check-scan, check-fourstate and check-metrics passing in the same run.

Open: a `make signoff` from an empty build folder with the ECO of 88db1a0
or later, run to its end (the fifth run rebuilt only the ECO stages and
what follows them on the third run's stages, which were built from an
empty folder at c7d5b5f; the run from an empty folder at c9a6f65 was
stopped by hand in the slice's ECO route, and its slice differs from
slice-route-6 from the global route on, runs/slice-route-9); the hold buffers' and slew buffers' new nets, which the ECO's
repair times with no wire until its route (15 unannotated and 15 partly
unannotated drivers after the setup repair, 392 and 385 after the hold repair of the
slice's first round, in slice-route-7 and slice-route-8 alike); the ECO
route's stops at DRT-1231 (once at each level in the fifth run); flat
timing's choice of reference register, which can differ from sign-off's
near the same mean by about 2 ps (slice-eco-2's layout); and the
make-signoff row in signoff/pending.
The flow's own drop stage (`make slice-ir`) reads the grid
with the platform's resistances and read 2.3% on the old grid where
sign-off read 7.75%, so it does not predict sign-off.
Two tile mutants survive: a write
enable stuck at 1 in the bitmap's next state, which the bitmap's clock gate
masks whenever it differs, and a clock gate's test enable stuck at 1, which
only clocks registers that reload their own values. Neither changes a port
in functional mode, as read from the RTL and seen in a simulation with the
test enable held high, so no functional test can catch them. The slice's
one survivor, in a synchronizer's unreset edge detector, is unobservable at
the ports for the same kind of reason.

## RTL freeze

The RTL is frozen at commit 7d159cd, with the outlines below. A later change
to the RTL needs a reason from a report, a review or a failing test.

| Level        | Width       | Height      |
|--------------|-------------|-------------|
| `sbuf_slice` | 430.272 um  | 346.68 um   |
| `sbuf_tile`  | 180.144 um  | 146.88 um   |

## Layout of the repository

| Folder         | Content                                                      |
|----------------|--------------------------------------------------------------|
| `rtl/`         | SystemVerilog, one module a file                             |
| `tb/`          | Self-checking testbench, the RTL-only fill checker, and simulation models of the SRAM and the clock gate cell |
| `model/`       | Python reference model, case generator, Murphi models        |
| `tests/cases/` | Generated test inputs and expected outputs, and a bad input  |
| `constraints/` | SDC by level and mode, in ps and fF                          |
| `flow/`        | Yosys and OpenROAD scripts, one a stage, and the floorplan check |
| `checks/`      | The project's own checks beside sign-off                     |
| `signoff/`     | Sign-off configuration, locked limits and open items         |
| `designs/`     | Design descriptions for the sign-off tool                    |
| `runs/`        | Table of runs, run records, layout pictures, report excerpts |

## Tools

The flow needs the tools of an ASAP7 OpenROAD installation: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3. The ASAP7 platform is read where OpenROAD-flow-scripts installs it
(`$FLOW_HOME/platforms/asap7`), and nothing of it is copied here. `make model`
needs rumur (Debian package `rumur`).

The project's sign-off is the installed `signoff` command, which the project
needs and does not contain. Only its verdict SIGNOFF PASS signs a level off.
Items that it does not pass yet stand in [signoff/pending](signoff/pending)
with their figures.

## Commands

| Command                | What it does                                                  |
|------------------------|---------------------------------------------------------------|
| `make ci`              | The test command: bench, coverage, mutants and early checks of both levels, the four-state reset simulation, the fill check, the tile's flow through placement, and the floorplan check |
| `make tile-place`      | The tile through synthesis, floorplan, grid, scan and placement |
| `make tile-cts`, `tile-grt`, `tile-aim`, `tile-route`, `tile-eco`, `tile-final`, `tile-gds` | The tile's later stages, each from the one before |
| `make tile-views`      | The tile's LEF abstract and Liberty views, one corner a session |
| `make slice-place`, `slice-cts`, ..., `slice-gds` | The same stages of the slice, on the tile's views |
| `make signoff`         | Both levels to GDS, then `signoff` at each level and the project's own checks |
| `make check-fourstate`, `check-fill`, `check-scan`, `check-flat`, `check-metrics` | The project's own checks, one at a time |
| `make model`           | The two Murphi models (outside CI)                            |
| `python3 model/sbuf_cases.py` | Regenerates `tests/cases/` from the reference model   |

`make ci` passed on a clean clone with an empty HOME at commit 53db535 in
9 minutes (544 s), with nothing else running; at c9a6f65, at nice 10
beside a `make signoff` at 14 threads, it took 848 s. Later commits
change only the README and runs/.

Every OpenROAD stage runs at 8 threads, or at `THREADS=N` given to make.
The recorded runs used 8, except tile-route-7, slice-route-4,
tile-route-8, slice-route-5, tile-route-9 and slice-route-6 (14),
slice-eco-2's ECO round (6), slice-route-7 (its stages before the ECO are
slice-route-6's at 14, its ECO and later stages ran at 8), slice-route-8
(the same stages before the ECO; its ECO and later stages at 14), and
the scratch routes of runs/slice-route-7, section 7 (5, then 10), and
slice-route-9 (14). tile-route-7's stages through the detailed
route repeated tile-route-6's figures at 8 threads to the digit, and the
tile's ECO stage at 8 threads gave a database whose content matched
tile-route-9's at 14 (runs/slice-eco-2, section 5), as it did again at 14
in the fifth run; the slice's ECO stage at 14 threads gave the same ECO
and final databases as the scratch route at 5 and 10 (runs/slice-route-8,
section 2). Whether every stage repeats across counts was not tested.

`make signoff` runs the tile's sign-off while the slice is built, and the
scan and four-state simulations beside the slice's sign-off; each of those
writes its console to build/signoff-console. At 14 threads it took about
five hours in all on an idle machine at 8d4fe9b, and the fifth run's ECO
stages and what follows them took 3 hours 51 minutes; since 0d9d914 the slice's
ECO may run a second round, and a full run can take more than six hours;
run again on the same build folder, it resumes after the last stage
written, since make redoes a stage only when its inputs' content changes.
Sign-off compares the locked limits only from a checkout placed where it
finds them; from elsewhere its lock check is not applicable, as it was for the tile's run inside `make
signoff` in tile-route-7.

`build/` holds every result and is not committed. A clean checkout rebuilds
everything from the committed files. Make redoes a stage only when the
content of its inputs changes.
