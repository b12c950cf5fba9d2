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

The tile is signed off; the slice is not. The RTL is frozen (see below).

`make signoff` has run three times, each time on a clean clone with an
empty build folder, at `THREADS=14`:

- commit 8d4fe9b, from 20:30 UTC on 2026-12-25, 4 hours 55 minutes: runs
  tile-route-7 and slice-route-4. It failed on both sign-offs, check-scan
  and check-flat.
- commit 4aa994c, from 01:53 UTC on 2026-12-26: runs tile-route-8 and
  slice-route-5. The tile signed off. The slice reached GDS, and the run
  was stopped by hand six minutes into the slice's sign-off. The rest of
  that sign-off ran afterwards on the same layout as partial runs
  (runs/slice-route-5, section 4): levels (against tile-route-8's PASS),
  routing, DRC, LVS, IR drop (1.85%), gate-level simulation and mutants
  pass, and only slack (setup -8.2 ps at SS on the read command's input
  paths) and clocks (77.3 ps at TT on 2 of 15,947 pins, against 60) are
  open. Partial runs are no sign-off, so the slice's figures below remain
  slice-route-4's, its one full sign-off.
- commit c7d5b5f, from 07:46 UTC on 2026-12-26, with the ECO's clock
  mending, its 12 ps setup margin and second round at the slice (0d9d914),
  and the clock-port buffer and per-tile clock drivers (9a00514): runs
  tile-route-9 and slice-route-6. The tile's part took 2 hours 20 minutes
  and its sign-off passed inside the run, SIGNOFF PASS with 27 checks
  (runs/tile-route-9). The slice routed to 0
  violations after 8 passes with no global-route overflow. Its ECO's
  first round (route in two sessions, the first stopped at DRT-1231)
  left setup -5.6 ps on 12 input paths into the read command, hold
  +4.7 ps, no limit miss and no router marker; the second round
  repaired setup to +12.2 ps before its route, and the run was stopped
  by hand in that route at 13:16 UTC, to land within the working time
  (runs/slice-route-6). The slice's sign-off and the own checks did not
  run in it. Run again on the same build folder, it resumes at the
  slice's ECO stage.

The tile (tile-route-9, c7d5b5f) reads SIGNOFF PASS with 27 checks
passed: setup +6.1 ps and hold +7.1 ps in every mode and corner, routing
with no marker, DRC, LVS, IR drop (0.44% against 0.5%), clocks,
electrical, gate-level simulation, bench, coverage and mutants. The
buffer at its clock port takes the pin from 23.5 fF to 3.2 fF in the
fast view and the latency from 277.2 to 267.0 ps. Its ECO needed three
rounds again: the first round's route stopped once at DRT-1231 (on a scan
enable pin) and ended with 2 markers and 3 slew misses, the second
reached 0 violations with one net too close to an SRAM clock climb, and
the third routed that net clear. tile-route-8 (4aa994c) had signed off
too, after a stale pending row was removed.

The slice (slice-route-4, 8d4fe9b) routed to 0 violations with no
global-route overflow, and its sign-off passed 25 checks: routing, DRC (no
judged marker on 308 of 1,540 windows), LVS, IR drop (1.85% on VSS, 1.55%
on VDD, against 2.5%), electrical, equivalence, gate-level simulation,
bench, coverage and mutants among them, with hold +0.4 ps at every corner
and power 289.2 mW. Open: setup -5.1 ps at one input path (`rd3_valid` to
the read command's `busy[3]` register) at SS, where the clock's 5% derates
on a tree of about 570 ps take about 57 ps from every input path
(runs/slice-route-4, section 6); clock slew 92.6 ps at TT against 60 on 16
of 15,947 clock pins, whose slew is mostly their wires', so that sizing
their drivers up did not reach it (section 8). The slice's levels check
passes against tile-route-8 on slice-route-5's layout; it has not run
against tile-route-9.

The project's own checks, from the first run: the four-state simulation
and all 13 metrics pass (IR sum 2.29% against 3%, SLVT 0.2% and 0.3%);
flat timing fails at func SS setup (-26.2 ps, the same input paths) and
func FF hold (-4.2 ps on a path from the slice into a tile, section 9),
and passes in shift mode; scan shift failed on one of the slice's 51
chains, a race of the zero-delay simulation, which the check's models no
longer have (3b1675a; with them all 57 chains of that run's layouts shift
and both bad inputs still fail). None of them has run in a later
`make signoff`: each runs after the slice's sign-off.

The ECO route stopped at DRT-1231 in each slice build since slice-route-3
and once in tile-route-9, each stop costing a route session (about 20
minutes at the slice). In slice-route-5
the three pins were scan inputs of flip-flops that no repair touched, 1.6
to 5 um from the nearest changed cell, with their nets' wires kept; no
rule read from the database singles such pins out in advance
(runs/slice-route-5, section 5), so this stays a weakness of the ECO stage.

Every open item stands in [signoff/pending](signoff/pending). The figures
below come from the runs named, recorded in [runs/](runs/README.rst), at
the commit that each row names.

![Slice on tile-route-7's views after its ECO, with fill, from `make signoff` on a clean checkout (slice-route-4, 8d4fe9b)](runs/images/sbuf_slice_route4.png)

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
| Slice from a clean checkout at c7d5b5f: global route / detailed route / ECO round 1 | no overflow, no violation, met | no overflow (setup -38.8 ps) / 0 after 8 passes (59 minutes) / setup -5.6 ps, hold +4.7 ps after its route, no marker; round 2 not finished | slice-route-6 (c7d5b5f) |
| Slice setup / hold, sign-off                   | met               | -5.1 ps (SS, one input path) / +0.4 ps (every corner) | sign-off, slice-route-4 (8d4fe9b, `make signoff`) |
| Slice routing / LVS / DRC, sign-off            | pass              | pass / pass / pass (no judged marker on 308 of 1,540 windows) | sign-off, slice-route-4 (8d4fe9b) |
| Slice static IR drop / power, sign-off         | at most 2.5%      | 1.85% (VSS), 1.55% (VDD) / 289.2 mW | sign-off, slice-route-4 (8d4fe9b) |
| Slice clock skew / slew / port skew (sign-off) | see specification | 70.5 ps / 92.6 ps at TT on 16 pins (60 allowed) / 35.2 ps | sign-off, slice-route-4 (8d4fe9b) |
| Slice ECO stage (committed flow)               | few nets, no violation | 749 cells changed, 8,647 nets; +3.5 ps / +5.0 ps before its route; 0 violations in its second session; -4.0 ps / +0.4 ps after | slice-route-4 (8d4fe9b) |
| Flat timing, func SS setup / FF hold; shift   | met               | -26.2 ps / -4.2 ps; shift SS and FF pass | `make check-flat` in `make signoff`, tile-route-7 and slice-route-4 (8d4fe9b); reports in runs/flat |
| Slice scan chains                              | all shift         | 50 of 51 in `make signoff` (chain 14: a zero-delay race); 51 of 51 with the check's flip-flop delay (3b1675a) | `make check-scan`, slice-route-4 (8d4fe9b) |
| Sum of IR drops of both levels                 | at most 3%        | 2.29% (tile 0.44%, slice 1.85%)    | `make check-metrics`, tile-route-7 and slice-route-4 (8d4fe9b) |
| Channel between south and north tiles          | at most 12 um     | 8.64 um                            | slice floorplan           |
| SLVT share                                     | at most 32%       | tile 0.2%, slice 0.3% of cell area | `make check-metrics`, tile-route-7 and slice-route-4 (8d4fe9b) |
| Scan chains per domain                         | about 600, within 10% | tile 6 chains of 544 to 545, all shift correctly | `make check-scan`, tile-route-7 (8d4fe9b) |

Closed: the specification, the reference model and the Murphi models, the
full RTL, the testbench with its ten runs, the constraints by mode, the
sign-off configuration, both levels' flows through GDS (the tile's views
too), run by `make signoff` from a clean checkout, the tile's SRAM clocks
with a repeater at each channel's top, fed by a foot buffer aimed on the
global route, the ECO stage with its patches kept, a session for each
route attempt and a check of the spacing beside wide rule wires, the
slice's clock trees, grid and scan chains ordered by clock-tree leaf, the
spine foot's overflow (design-review finding 9), and the project's own
checks (four-state reset simulation, scan shift, flat timing, and the
SLVT, utilization, channel, skew and IR-sum metrics), each seen to fail on
a bad input. The tile is signed off (SIGNOFF PASS, tile-route-9, inside
`make signoff` at c7d5b5f). At sign-off the slice's hold, electrical,
routing, DRC, LVS and IR drop pass (slice-route-4), and on slice-route-5's
layout levels passes too.

Open: the slice's setup on the read command's input paths (-5.1 ps at
sign-off on slice-route-4, -8.2 ps on slice-route-5, -26.2 ps flat) and
its clock slew (16 pins at 92.6 ps on slice-route-4, 2 pins at 77.3 ps on
slice-route-5), whose ECO fixes (0d9d914) are in the third `make signoff`,
which has not reached the slice's sign-off; flat hold at the tiles' inputs
(-4.2 ps), whose clock-tree fixes (9a00514) are in that run too; the ECO
route's stops at DRT-1231; and the own checks listed in signoff/pending.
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
| `tb/`          | Self-checking testbench and the SRAM simulation model        |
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
| `make ci`              | The test command: bench, coverage, mutants and early checks of both levels, the four-state reset simulation, the tile's flow through placement, and the floorplan check |
| `make tile-place`      | The tile through synthesis, floorplan, grid, scan and placement |
| `make tile-cts`, `tile-grt`, `tile-aim`, `tile-route`, `tile-eco`, `tile-final`, `tile-gds` | The tile's later stages, each from the one before |
| `make tile-views`      | The tile's LEF abstract and Liberty views, one corner a session |
| `make slice-place`, `slice-cts`, ..., `slice-gds` | The same stages of the slice, on the tile's views |
| `make signoff`         | Both levels to GDS, then `signoff` at each level and the project's own checks |
| `make check-fourstate`, `check-scan`, `check-flat`, `check-metrics` | The project's own checks, one at a time |
| `make model`           | The two Murphi models (outside CI)                            |
| `python3 model/sbuf_cases.py` | Regenerates `tests/cases/` from the reference model   |

`make ci` passed on a clean clone with an empty HOME at commit 7a79872 in
11 minutes (676 s) on an otherwise idle machine; later commits change only
this line.

Every OpenROAD stage runs at 8 threads, or at `THREADS=N` given to make.
The recorded runs used 8, except tile-route-7, slice-route-4,
tile-route-8, slice-route-5, tile-route-9 and slice-route-6 (14).
tile-route-7's stages through the detailed route repeated tile-route-6's
figures at 8 threads to the digit; whether every stage repeats across
counts was not tested.

`make signoff` runs the tile's sign-off while the slice is built, and the
scan and four-state simulations beside the slice's sign-off; each of those
writes its console to build/signoff-console. At 14 threads it took about
five hours in all on an idle machine at 8d4fe9b; since 0d9d914 the slice's
ECO may run a second round, and a full run can take more than six hours;
run again on the same build folder, it resumes after the last stage
written, since make redoes a stage only when its inputs' content changes.
Sign-off compares the locked limits only from a checkout placed where it
finds them; from elsewhere its lock check is not applicable, as it was for the tile's run inside `make
signoff` in tile-route-7.

`build/` holds every result and is not committed. A clean checkout rebuilds
everything from the committed files. Make redoes a stage only when the
content of its inputs changes.
