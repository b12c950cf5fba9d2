# Figurine-SBUF

Figurine-SBUF is one slice of the 4 MB shared cell buffer of a 25.6 Tb/s
switch. It stores 256-bit cells in 16 single-port banks of 256 cells, takes
four writes and four reads in every cycle of its 900 MHz core clock, and
returns a 12-bit pointer for every cell that it stores. A one-cycle matcher
gives each arriving cell a bank that no read uses in that cycle, preferring
the emptiest. The banks sit in four hardened bank tiles (`sbuf_tile`, eight
fakeram_256x128 SRAMs each) under the top `sbuf_slice`. The design is built
in ASAP7 and is timed at SS (0.63 V, 100 C).

![Routed bank tile, third route before its ECO (tile-route-3, a1b8b07)](runs/images/sbuf_tile_route3.png)

The specification is [doc/plan.rst](doc/plan.rst) (function, pipeline,
floorplan, clocking and budgets) with
[doc/interface.rst](doc/interface.rst) (ports, registers and every outcome at
the ports). [doc/design_review.rst](doc/design_review.rst) lists the faults
found in the plan and the test or run that covers each.

## Status

The design is not signed off. The RTL is frozen (see below). The tile has
been routed three times with its committed flow. Its first route was
finished by hand to fill, GDS and views in a scratch build and taken through
a first full sign-off run. The picture above is the third route. Hold at the SRAM inputs then
missed at FF after extraction (-68.6 ps), because each SRAM pair's clock
hung at the end of an 88 um wire up its bank channel. The third route
(runs/tile-route-3, commit a1b8b07) puts a repeater in a short row at the
top of each channel: the SRAMs now clock within 5.4 ps of the registers at
FF on global-route estimates, against about +130 ps before; the router left
no violation after 27 passes, and the flow's extraction gives hold -5.7 ps
and setup -20.4 ps before the ECO stage. That stage repaired 344 cells
(320 hold buffers, against 9,826 on the second route) and its full route
was stopped after two passes (14,288 and 5,415 violations, as the main
route's first passes), so fill, GDS, views and sign-off have not run on it
and the committed flow has still reached no tile GDS. The slice is carried through its clock tree on
the tile's views, and through global route as a trial on the first routed
tile's views. Every check that a final layout needs stands open in
[signoff/pending](signoff/pending). The figures below come from the runs
named, which are recorded in [runs/](runs/README.rst), and from commit
a1b8b07 or earlier.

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
| Tile SRAMs against registers at FF (estimated) | see specification | -5.4 to -1.3 ps (before: about +130 ps) | tile-route-3 (a1b8b07) |
| Tile DRC (sign-off deck, 57 of 285 windows)    | no violation      | 0 outside the stock classes        | first route, scratch (c3cda51) |
| Tile static IR drop                            | at most 0.5%      | 0.33%                              | first route, scratch (c3cda51) |
| Tile clock skew / clock slew (TT)              | see specification | 61.0 ps / 55.5 ps                  | first route, scratch (c3cda51) |
| Tile utilization                               | 53% at floorplan  | 52.6% at floorplan, 55.7% placed   | tile-route-2 (c3cda51)    |
| Slice setup after clock tree (estimated)       | met               | +0.9 ps, hold +5.3 ps              | slice-place-4 (8e55583, trial) |
| Slice global route overflow                    | none              | 14, at the spine's foot            | slice-place-4 (8e55583, trial) |
| Channel between south and north tiles          | at most 12 um     | 8.64 um                            | slice floorplan           |
| SLVT share                                     | at most 32%       | tile 1 cell, slice 0.0%            | tile-place, slice-place-3 |
| Scan chains per domain                         | about 600, within 10% | tile 6 chains of 544 to 545, all shift correctly | `make check-scan-tile` on the placed tile (57820d2) |
| Slice static IR drop, flat timing, slice DRC and LVS | see specification | not run on a final layout   |                           |

Closed: the specification, the reference model and the Murphi models, the
full RTL, the testbench with its ten runs, the constraints by mode, the
sign-off configuration, the flow of both levels through global route, the
tile's SRAM clocks with a repeater at each channel's top, fed by a foot
buffer aimed on the global route, the
slice's clock trees and grid, and the project's own checks (four-state
reset simulation, scan shift, flat timing, and the SLVT, utilization,
channel, skew and IR-sum metrics), each seen to fail on a bad input. The
tile's mutant run now builds, since the slice's RTL no longer names the
tile's internal scopes, and its 'tool:' item is closed.

Open: the tile's third route (runs/tile-route-3) has yet to finish its ECO
stage's route (stopped after two passes), fill, GDS, views and full
sign-off; the ECO's figures after repair (setup +0.1 ps, hold +8.0 ps) are
the resizer's, with the new cells' nets estimated, and sign-off has not
timed the layout. The ECO stage routes the whole block again once a cell
changes (about 45 minutes). Seen on the first route
and left to the ECO: setup of -18.5 ps at a clock-gate enable and 32 slew
misses. Also open: the slice's overflow at the spine's foot on the routed
tile's views (design-review finding 9; a pair of the top's M5 straps with
via stacks at every row stands in the overflowed column, which is a reading
and not a tested cause, runs/slice-place-4); the slice's route, GDS and
full sign-off; flat timing and the slice's scan shift, which need final
layouts; and `make signoff` from a clean checkout. Two tile mutants survive: a write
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

`make ci` passed on a clean clone with an empty HOME in 12 minutes (731 s)
at commit a1b8b07. Later commits change documents, records, open items and
the picture script, which CI does not run.

`build/` holds every result and is not committed. A clean checkout rebuilds
everything from the committed files. Make redoes a stage only when the
content of its inputs changes.
