# Figurine-SBUF

Figurine-SBUF is one slice of the 4 MB shared cell buffer of a 25.6 Tb/s
switch. It stores 256-bit cells in 16 single-port banks of 256 cells, takes
four writes and four reads in every cycle of its 900 MHz core clock, and
returns a 12-bit pointer for every cell that it stores. A one-cycle matcher
gives each arriving cell a bank that no read uses in that cycle, preferring
the emptiest. The banks sit in four hardened bank tiles (`sbuf_tile`, eight
fakeram_256x128 SRAMs each) under the top `sbuf_slice`. The design is built
in ASAP7 and is timed at SS (0.63 V, 100 C).

![Routed bank tile after its two-round ECO stage, with fill (tile-route-6, 63ce520)](runs/images/sbuf_tile_route6.png)

The specification is [doc/plan.rst](doc/plan.rst) (function, pipeline,
floorplan, clocking and budgets) with
[doc/interface.rst](doc/interface.rst) (ports, registers and every outcome at
the ports). [doc/design_review.rst](doc/design_review.rst) lists the faults
found in the plan and the test or run that covers each.

## Status

The design is not signed off. The RTL is frozen (see below).

The tile's committed flow runs through detailed route, an ECO of up to
three rounds, fill, GDS and views. It rebuilt the tile from its grid stage
(runs/tile-route-6); after the second ECO round the flow read setup
+15.7 ps and hold +5.1 ps on extracted wires, and the route left 5 markers
at the tile's east edge. That layout is now the tile of record. Its full
sign-off passed 24 checks, DRC, LVS, IR drop (0.44%), gate-level simulation
and mutants among them, with no slew miss and hold +7.0 ps. Two stay open:
setup -1.07 ps at one input path (`wr_valid[0]` to the input-data clock
gate) and 8 routing markers (the route's 5, and 3 M5 spacing misses beside
an SRAM clock climb that the router does not report). The flow read that
input path at +15.7 ps because its ECO and final sessions read the
constraints before the extracted parasitics, so the input delay's reference
register arrived 16.7 ps early; they now read the parasitics first and
see the miss (-1.0 ps). A route that leaves markers now calls for another
ECO round, and the tile runs up to three. Neither change has been run on
the tile yet: `make` reruns the tile's ECO stage next.

The slice has been routed on tile-route-4's views (runs/slice-route-2),
and that layout, before any ECO, had a full sign-off run in a scratch
build. Its static IR drop was 7.75% against 2.5%, and DRC flagged the
maximum width of M6 and M7. Both came from the grid (runs/slice-grid-1).
M8 and M9 have the sheet resistance of the layers below them in sign-off,
and M8 stopped at the tiles, so the current crossed each tile through the
tiles' own M6 straps. The stacks from M5 to M8 drew M6 pads 1.93 um tall,
against 0.64 um allowed. The slice's grid is now a mesh of M8 and M9 at
1.7 um with the rails 2.7 um apart, reaching the tiles' M6 through M7 pairs
under M8, with six cut rows in each stack. Sign-off's drop analysis, run
again by hand on slice-route-2's database with that grid, reads 1.80% (VSS)
and 1.60% (VDD). `signoff --only drc` finds no judged marker on a scratch
slice with the new grid, and that slice's global route has no overflow.

The slice's ECO as committed takes up far fewer nets: a probe on
slice-route-2's routed database (nets renamed) changed 241 cells, took up
3,790 nets (19,425 before) and took setup from -57.1 to -7.4 ps and hold
from -6.5 to +5.0 ps on the parasitics from before it. The ECO also sizes
up the clock buffers behind clock pins that are slow at SS, for the six
pins over 60 ps at TT. No slice layout has yet been built by the committed
flow on the rebuilt tile's views: that is the next run. Every open check
stands in [signoff/pending](signoff/pending). The figures below come from
the runs named, which are recorded in [runs/](runs/README.rst), and from
commit 63ce520 or earlier.

![Slice routed on the final tile views, before any ECO, after fill (slice-route-2, ec67a21)](runs/images/sbuf_slice_route2.png)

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
| Tile setup / hold, sign-off, ECO layout        | met               | -1.07 ps (SS, one input path) / +7.0 ps (FF) | sign-off, tile-route-6 (63ce520) |
| Tile slew limit, sign-off, ECO layout          | none over         | none over, worst 311.9 ps          | sign-off, tile-route-6 (63ce520) |
| Tile routing / DRC / LVS, sign-off, ECO layout | no violation      | 8 markers (M2 end-of-line, M3 and M5 spacing) / pass (57 of 285 windows) / pass | sign-off, tile-route-6 (63ce520) |
| Tile static IR drop / power (sign-off)         | at most 0.5%      | 0.44% / 61.9 mW                    | sign-off, tile-route-6 (63ce520) |
| Tile clock skew / slew / port skew (sign-off)  | see specification | 68.7 ps / 53.4 ps / 35.5 ps        | sign-off, tile-route-6 (63ce520) |
| Tile SRAMs against registers at FF (estimated) | see specification | -5.4 to -1.3 ps (before: about +130 ps) | tile-route-3 (a1b8b07) |
| Tile rebuild: global route / detailed route    | met, no violation | -57.0 ps (hold -24.9 ps), no overflow / 1 marker after 40 passes (clk pin) | tile-route-6 (01a579d) |
| Tile rebuild after the ECO (flow, extracted)   | met, no violation | setup +15.7 ps, hold +5.1 ps, no slew miss / 5 router markers | tile-route-6 (63ce520) |
| Tile utilization                               | 53% at floorplan  | 52.6% at floorplan, 55.7% placed   | tile-route-2 (c3cda51)    |
| Slice setup after the tree and chain order (estimated) | met       | +0.2 ps, hold +5.7 ps, 4,250 hold cells | slice-route-1 (5dbd7f5, earlier tile views) |
| Slice global route overflow                    | none              | 0                                  | slice-route-1 (5dbd7f5, earlier tile views) |
| Slice detailed route                           | no violation      | 8 M6 spacing at tile pins          | slice-route-2 (ec67a21)   |
| Slice setup / hold, sign-off, before any ECO   | met               | -57.1 ps (SS) / -6.5 ps (FF), nets renamed | sign-off, slice-route-2 (ec67a21, scratch) |
| Slice LVS / DRC, sign-off, before any ECO      | pass              | pass / M6.W.2 and M7.W.2 (1,056 markers on 308 of 1,540 windows) | sign-off, slice-route-2 (ec67a21, scratch) |
| Slice static IR drop / power, sign-off         | at most 2.5%      | 7.75% (VSS), 6.89% (VDD) / 288.4 mW | sign-off, slice-route-2 (ec67a21, scratch) |
| Slice static IR drop, new grid                 | at most 2.5%      | 1.80% (VSS), 1.60% (VDD), sign-off's analysis run by hand on slice-route-2's database | slice-grid-1 (d1f1bbc) |
| Slice DRC, new grid, signal nets unrouted      | pass              | no judged marker (308 of 1,540 windows) | `signoff --only drc`, slice-grid-1 (01a579d, scratch) |
| Slice ECO probe on slice-route-2 (nets renamed) | few nets taken up | 241 cells changed, 3,790 nets; setup -7.4 ps, hold +5.0 ps before its route | slice ECO probe (9d87975, scratch) |
| Flat timing, func SS setup / FF hold           | met               | -57.1 ps / -8.4 ps                 | `make check-flat`, slice-route-2 (scratch) |
| Slice scan chains                              | all shift         | 51 of 51 pass                      | `make check-scan-slice`, slice-route-2 (scratch) |
| Sum of IR drops of both levels                 | at most 3%        | 8.19%                              | `make check-metrics`, slice-route-2 (scratch) |
| Channel between south and north tiles          | at most 12 um     | 8.64 um                            | slice floorplan           |
| SLVT share                                     | at most 32%       | tile 1 cell, slice 0.0%            | tile-place, slice-place-3 |
| Scan chains per domain                         | about 600, within 10% | tile 6 chains of 544 to 545, all shift correctly | `make check-scan-tile` on the tile's ECO layout (tile-route-4, ae2f11e) |

Closed: the specification, the reference model and the Murphi models, the
full RTL, the testbench with its ten runs, the constraints by mode, the
sign-off configuration, the tile's flow through GDS and views and the
slice's through detailed route, the tile's SRAM clocks with a repeater at
each channel's top, fed by a foot buffer aimed on the global route, the
tile's ECO stage with its patches kept, the slice's clock trees, grid and
scan chains ordered by clock-tree leaf, the spine foot's overflow
(design-review finding 9), and the project's own checks (four-state reset
simulation, scan shift, flat timing, and the SLVT, utilization, channel,
skew and IR-sum metrics), each seen to fail on a bad input and each now run
on real layouts of both levels. The tile's DRC and LVS pass at sign-off,
and the slice's LVS passes on its scratch layout.

Open on the tile: the 5 markers that the rebuilt tile's ECO route left
beside its east-edge pins (runs/tile-route-6), and a sign-off run of that
layout, which then takes over from tile-route-4's. Open on the slice: a layout
from the committed flow on the rebuilt tile's views, through its ECO, and
its sign-off, which must show the new grid's drop and DRC on a routed
layout; setup in the matcher (-57.1 ps before any ECO on slice-route-2,
-7.4 ps after the probe's repair), the scan output path (-39.1 ps) and the
6 clock pins at 80.2 ps of slew against 60 on slice-route-2. The flow's
own drop stage (`make slice-ir`) reads the grid with the platform's
resistances and read 2.3% on the old grid where sign-off read 7.75%, so it
does not predict sign-off. `make signoff` has not run from a clean
checkout: at 8 threads the slice's route alone takes 2.5 hours. Two tile mutants survive: a write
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

`make ci` passed on a clean clone with an empty HOME in 11 minutes (664 s)
at commit 63ce520.

Every OpenROAD stage runs at 8 threads, or at `THREADS=N` given to make.
A run repeats exactly only at the same count, and the recorded runs used 8.

`build/` holds every result and is not committed. A clean checkout rebuilds
everything from the committed files. Make redoes a stage only when the
content of its inputs changes.
